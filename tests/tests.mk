# Project tests that CI runs beside the flow: model, schedule and the sign-off command's checks of the sources.

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: model-check schedule-check bench-signoff unit-tests unit-benches ring-bench script-checks
CI_TARGETS += model-check schedule-check unit-benches ring-bench script-checks

model-check:
	bash tests/model_check.sh

schedule-check:
	sh tests/schedule_check.sh

# The project's own check scripts against their good and bad cases.
script-checks:
	bash tests/libraries_check.sh
	sh tests/liberty_check.sh
	bash tests/view_check.sh
	bash tests/correlation_check.sh
	bash tests/cases/trace/check.sh compare

bench-signoff:
	$(PINNED) signoff run $(CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/ci/signoff_$(LEVEL)

# The mixer and sideband units at four and three channels a unit, the
# halves of bbc8 and bbc.
unit-benches:
	UNIT_SIM="$(UNIT_SIM)" UNITS_BUILD=build/units $(PINNED) bash tests/units/run.sh

# The ring node and register file at bbc's core period and at the 160 MHz
# grade's (6.4 ring cycles a core cycle).
ring-bench:
	$(PINNED) $(MAKE) -j4 -f tests/ring/Makefile UNIT_SIM="$(UNIT_SIM)"

unit-tests:
	sh tests/schedule_check.sh
	UNIT_SIM="$(UNIT_SIM)" bash tests/units/run.sh
	$(MAKE) -j4 -f tests/ring/Makefile UNIT_SIM="$(UNIT_SIM)"
	FOUR_STATE_COMMAND="$(ENGINE_SIM)" python3 tests/engine/run.py --channels 6

# Faults planted in the servo hold at six and eight channels, each to be
# caught by the hold case, the ring, servo and workload runs or the sideband
# unit benches. Outside CI: each level takes about half an hour.
.PHONY: hold-mutants
hold-mutants:
	$(PINNED) python3 tests/hold/mutants.py build/hold_mutants --channels 6
	$(PINNED) python3 tests/hold/mutants.py build/hold_mutants --channels 8

# The well check (make drc-wells) against its cases. Outside CI: the kit's
# runner needs the Python with the layout viewer's module.
.PHONY: wells-check
wells-check:
	KLAYOUT_PYTHON="$(KLAYOUT_PYTHON)" bash tests/wells_check.sh
