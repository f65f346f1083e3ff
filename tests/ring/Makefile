# Unit test of the ring node and the register file, run from the project root
# by make ring-bench.

BUILD    := build/ring
CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SOURCES  := rtl/bbc_sync.sv rtl/bbc_reset_sync.sv rtl/bbc_clock_gate.sv rtl/bbc_bank_gate.sv rtl/bbc_ring.sv \
            rtl/bbc_regs.sv tests/ring/ring_tb.sv $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v
OFFSETS  := 0.0 1.7 3.6 5.3
# Each offset at the core periods of bbc (7.142 ns) and of the 160 MHz
# grade (6.25 ns, a ring-to-core ratio of 6.4 to 1).
RUNS     := $(foreach offset,$(OFFSETS),$(BUILD)/core_offset_$(offset).log $(BUILD)/core_6.25_offset_$(offset).log) \
            $(BUILD)/slow_core.log $(BUILD)/core_6.25_slow_core.log

# UNIT_SIM compiles and runs a bench in one call, its top named next.
ifeq ($(strip $(UNIT_SIM)),)
$(error UNIT_SIM is not set: run the ring bench through make ring-bench)
endif
RUN      = @mkdir -p $(BUILD) && $(UNIT_SIM) ring_tb $(SOURCES) $(1) > $@.part 2>&1 && mv $@.part $@ || (tail -20 $@.part; exit 1)

.PHONY: all
all: $(RUNS)
	@grep -L "TEST PASS" $(RUNS) | sed 's/^/failed: /' | grep . && exit 1 || echo "ring unit test: $(words $(RUNS)) runs pass"

$(BUILD)/core_offset_%.log: $(SOURCES)
	$(call RUN,+core_offset=$* +seed=$(subst .,,$*))

$(BUILD)/core_6.25_offset_%.log: $(SOURCES)
	$(call RUN,+core_period=6.25 +core_offset=$* +seed=$(subst .,,$*))

$(BUILD)/slow_core.log: $(SOURCES)
	$(call RUN,+slow_core)

$(BUILD)/core_6.25_slow_core.log: $(SOURCES)
	$(call RUN,+core_period=6.25 +slow_core)
