# Project tests that CI runs beside the flow: model, schedule, bench and the reduced build.

SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants

.PHONY: model-check schedule-check bench-signoff bench-ch8 unit-tests
CI_TARGETS += model-check schedule-check bench-ch8

model-check:
	bash tests/model_check.sh

schedule-check:
	sh tests/schedule_check.sh

bench-signoff:
	$(PINNED) signoff run signoff/$(TOP).toml --only $(SIGNOFF_CI_CHECKS) --out build/ci/signoff_$(TOP)

bench-ch8:
	bash tests/bench_ch8.sh

unit-tests:
	sh tests/schedule_check.sh
	bash tests/units/run.sh
	$(MAKE) -f tests/ring/Makefile
	python3 tests/engine/run.py --channels 6
