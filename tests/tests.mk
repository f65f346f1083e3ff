# Project tests that CI runs beside the flow: model, schedule and the sign-off command's checks of the sources.

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: model-check schedule-check bench-signoff unit-tests unit-benches
CI_TARGETS += model-check schedule-check unit-benches

model-check:
	bash tests/model_check.sh

schedule-check:
	sh tests/schedule_check.sh

bench-signoff:
	$(PINNED) signoff run signoff/$(TOP).toml --only $(SIGNOFF_CI_CHECKS) --out build/ci/signoff_$(TOP)

# The mixer and sideband units at four and three channels a unit, the
# halves of bbc8 and bbc.
unit-benches:
	THREADS=$(THREADS) UNITS_BUILD=build/units $(PINNED) bash tests/units/run.sh

unit-tests:
	sh tests/schedule_check.sh
	bash tests/units/run.sh
	$(MAKE) -f tests/ring/Makefile
	python3 tests/engine/run.py --channels 6
