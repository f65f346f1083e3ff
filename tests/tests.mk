# Project tests that CI runs beside the flow: model, schedule and the sign-off command's checks of the sources.

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: model-check schedule-check bench-signoff unit-tests unit-benches ring-bench
CI_TARGETS += model-check schedule-check unit-benches ring-bench

model-check:
	bash tests/model_check.sh

schedule-check:
	sh tests/schedule_check.sh

bench-signoff:
	$(PINNED) signoff run $(CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/ci/signoff_$(LEVEL)

# The mixer and sideband units at four and three channels a unit, the
# halves of bbc8 and bbc.
unit-benches:
	THREADS=$(THREADS) UNITS_BUILD=build/units $(PINNED) bash tests/units/run.sh

# The ring node and register file at bbc's core period and at the 160 MHz
# grade's (6.4 ring cycles a core cycle).
ring-bench:
	$(PINNED) $(MAKE) -f tests/ring/Makefile

unit-tests:
	sh tests/schedule_check.sh
	bash tests/units/run.sh
	$(MAKE) -f tests/ring/Makefile
	python3 tests/engine/run.py --channels 6

# The metal revision's copy: the hold patch applied, its bench through the
# sign-off command and its sideband unit benches with the hold.
.PHONY: eco-ci eco-units eco-mutants
eco-ci: eco-copy
	$(MAKE) LEVEL=bbc_eco1 bench-signoff SIGNOFF_CI_CHECKS=lock,design,bench
	$(MAKE) LEVEL=bbc_eco1 eco-units

eco-units: eco-copy
	THREADS=$(THREADS) $(PINNED) bash tests/eco/units.sh $(FLOW)

eco-mutants: eco-copy
	$(PINNED) python3 tests/eco/mutants.py $(FLOW)
