THREADS ?= 8
CPUS    ?= 7-14
PINNED  := taskset -c $(CPUS)

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD    := $(PINNED) gatesyn $(SYNTH_SCRIPT)
LAYOUT_CMD   := $(PINNED) laypnr -threads $(THREADS) -no_splash -exit
SIM_CMD      := poppy
# Unit benches: compiled and run in one call on one thread, the top
# named after it.
UNIT_SIM     := $(SIM_CMD) sim --threads 1 --seed 1 --timescale 1ns/1ps --top
# The engine bench names its own top.
ENGINE_SIM   := $(SIM_CMD) sim --threads 4 --seed 1
EQUIV_TOOL   := eqcheck

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
# Scan is compared in functional mode: scan_en held at 0 and the scan
# outputs left out of both sides. With two clocks and free registers the
# checker keeps its guard against new pulses on clocks, clears and
# crossings only with crossings: best_effort; with the guard on alone it
# ends without an answer, and with it off no pulse is looked for.
SCAN_OUTPUTS := scan_out ring_scan_out

define equiv_run
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist_full.v
	python3 tools/remove_ports.py $(SCAN_OUTPUTS) < $(1)/in/netlist_full.v > $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	$(PINNED) gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --blackbox $(SRAM_MASTER) \
	  $(addprefix -I ,$(RTL_INCLUDE)) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_core, clk_ring]" \
	  "control_rule: on" \
	  "crossings: best_effort" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "reset: {rst_core_n: 0, rst_ring_n: 0}" \
	  "reset_cycles: 4" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(PINNED) eqcheck --config job.yaml
endef

comma := ,
empty :=
space := $(empty) $(empty)
