#!/usr/bin/env bash
set -euo pipefail

for name in LEVEL LAYOUT_DIR SIGNOFF_DIR OUT; do
  if [ -z "${!name:-}" ]; then
    echo "class_residual: $name is not set" >&2
    exit 1
  fi
done
JOBS=${JOBS:-1}
case $LEVEL in
  bbc|bbc8) constraints=constraints/bbc ;;
  bbc_tall) constraints=constraints/bbc_tall ;;
  bbc_160mhz) constraints=constraints/bbc_160mhz ;;
  *) echo "class_residual: unknown level $LEVEL" >&2; exit 1 ;;
esac

declare -A flow_spef=([slow]=$LAYOUT_DIR/final_slow.spef [fast]=$LAYOUT_DIR/final_fast.spef)
declare -A signoff_spef=([slow]=$SIGNOFF_DIR/slow_1p08V_125C.spef [fast]=$SIGNOFF_DIR/fast_1p32V_m40C.spef)
for file in "$LAYOUT_DIR/final.def" "${flow_spef[@]}" "${signoff_spef[@]}" \
  "${constraints}_func.sdc" "${constraints}_shift.sdc"; do
  if [ ! -r "$file" ]; then
    echo "class_residual: cannot read $file" >&2
    exit 1
  fi
done
mkdir -p "$OUT"

# SESSIONS
# One corner in each session, both checks at slow.
sessions=()
for mode in func shift; do
  for corner in slow fast; do
    for extraction in flow signoff; do
      if [ "$extraction" = flow ]; then
        spef=${flow_spef[$corner]}
      else
        spef=${signoff_spef[$corner]}
      fi
      sessions+=("$mode $corner $extraction $spef")
    done
  done
done

run_session() {
  read -r mode corner extraction spef <<< "$1"
  local report=$OUT/${mode}_${corner}_${extraction}.rpt
  local checks=hold
  if [ "$corner" = slow ]; then
    checks="setup hold"
  fi
  rm -f "$report"
  if ! LAYOUT=$LAYOUT_DIR/final.def SDC=${constraints}_${mode}.sdc CORNER=$corner \
    CHECKS="$checks" SPEF=$spef REPORT=$report \
    openroad -no_splash -exit scripts/class_residual.tcl > "${report%.rpt}.log" 2>&1; then
    echo "class_residual: $mode $corner $extraction failed" >&2
    tail -5 "${report%.rpt}.log" >&2
    return 1
  fi
  if [ ! -s "$report" ]; then
    echo "class_residual: $mode $corner $extraction wrote no report" >&2
    return 1
  fi
  echo "class_residual: $mode $corner $extraction done"
}
export -f run_session
export LEVEL LAYOUT_DIR OUT constraints
printf '%s\n' "${sessions[@]}" | xargs -P "$JOBS" -I{} bash -c 'run_session "{}"'

# COMPARISON
python3 scripts/class_residual.py --level "$LEVEL" "$OUT"
