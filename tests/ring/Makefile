# Unit test of the ring node and the register file, run from the project root
# with make -f tests/ring/Makefile.

BUILD    := build/ring
CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SOURCES  := rtl/bbc_sync.sv rtl/bbc_reset_sync.sv rtl/bbc_clock_gate.sv rtl/bbc_bank_gate.sv rtl/bbc_ring.sv \
            rtl/bbc_regs.sv tests/ring/ring_tb.sv $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v
OFFSETS  := 0.0 1.7 3.6 5.3
# Each offset at the core periods of bbc (7.142 ns) and of the 160 MHz
# grade (6.25 ns, a ring-to-core ratio of 6.4 to 1).
RUNS     := $(foreach offset,$(OFFSETS),$(BUILD)/core_offset_$(offset).log $(BUILD)/core_6.25_offset_$(offset).log) \
            $(BUILD)/slow_core.log $(BUILD)/core_6.25_slow_core.log

.PHONY: all
all: $(RUNS)
	@grep -L "TEST PASS" $(RUNS) | sed 's/^/failed: /' | grep . && exit 1 || echo "ring unit test: $(words $(RUNS)) runs pass"

$(BUILD)/obj/Vring_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module ring_tb -Mdir $(BUILD)/obj $(SOURCES)

$(BUILD)/core_offset_%.log: $(BUILD)/obj/Vring_tb
	$< +core_offset=$* +seed=$(subst .,,$*) > $@ 2>&1 || (tail -20 $@; exit 1)

$(BUILD)/core_6.25_offset_%.log: $(BUILD)/obj/Vring_tb
	$< +core_period=6.25 +core_offset=$* +seed=$(subst .,,$*) > $@ 2>&1 || (tail -20 $@; exit 1)

$(BUILD)/slow_core.log: $(BUILD)/obj/Vring_tb
	$< +slow_core > $@ 2>&1 || (tail -20 $@; exit 1)

$(BUILD)/core_6.25_slow_core.log: $(BUILD)/obj/Vring_tb
	$< +core_period=6.25 +slow_core > $@ 2>&1 || (tail -20 $@; exit 1)
