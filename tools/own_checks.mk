# Simulator runs of the own checks, called by tests/own_checks.sh with
# NETLIST and OWN set.

include tools/tools.mk

OWN     ?= build/own
NETLIST ?= build/flow/layout/final.v
DESIGN_JSON ?= design.json
RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DIR ?= rtl
TOP     ?= bbc

# The level's top name and channel count, for the RTL and the benches.
LEVEL_DEFINES = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join("+define+%s=%s" % item for item in (d.get("defines") or {}).items()))')
RTL_CHANNELS = $(if $(findstring BBC8,$(LEVEL_DEFINES)),8,6)
TOP_DEFINE = $(if $(filter bbc8,$(TOP)),+define+BBC8)$(if $(filter bbc_tall,$(TOP)),+define+BBC_TALL)

KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := +define+FUNCTIONAL \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OWN_SIM    := $(PINNED) $(SIM_CMD) sim --threads 4 --seed 1

# The netlist's channel count follows from the width of sb_data.
NETLIST_CHANNELS = $(shell sed -n 's/^ *output \[\([0-9]*\):0\] sb_data;.*/\1/p' $(NETLIST) | awk '{print ($$1 + 1) / 4}')

define judge
	@grep -E "^(scan|xcheck):" $(1) | tail -12
	@grep -q "^$(2) PASS$$" $(1) || { grep -m5 -E "ERROR|error" $(1); echo "$(2) FAIL: see $(1)"; exit 1; }
endef

.PHONY: scan-shift xcheck-rtl xcheck-netlist

scan-shift:
	@mkdir -p $(OWN)/scan
	python3 scripts/scan_shift.py $(NETLIST) --plusargs $(OWN)/scan/counts.f
	$(OWN_SIM) -nospecify $(KIT_MODELS) $(TOP_DEFINE) $(NETLIST) tests/scan/scan_tb.sv -f $(OWN)/scan/counts.f \
	  --top scan_tb > $(OWN)/scan/sim.log 2>&1 || true
	$(call judge,$(OWN)/scan/sim.log,SCAN)

xcheck-rtl:
	@mkdir -p $(OWN)/xcheck
	$(OWN_SIM) $(KIT_MODELS) $(LEVEL_DEFINES) -I$(RTL_DIR) $(RTL) tests/xcheck/xcheck_tb.sv \
	  --top xcheck_tb -G CHANNELS=$(RTL_CHANNELS) > $(OWN)/xcheck/rtl.log 2>&1 || true
	$(call judge,$(OWN)/xcheck/rtl.log,XCHECK)

xcheck-netlist:
	@mkdir -p $(OWN)/xcheck
	@test -n "$(NETLIST_CHANNELS)" || { echo "XCHECK FAIL: no sb_data port in $(NETLIST)"; exit 1; }
	$(OWN_SIM) -nospecify $(KIT_MODELS) $(TOP_DEFINE) $(NETLIST) tests/xcheck/xcheck_tb.sv \
	  --top xcheck_tb -G CHANNELS=$(NETLIST_CHANNELS) > $(OWN)/xcheck/netlist.log 2>&1 || true
	$(call judge,$(OWN)/xcheck/netlist.log,XCHECK)
