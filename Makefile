JOBS ?= 4
PYTHON ?= /usr/bin/python3

.PHONY: test bench model vectors ref-test stop-place top-place early floorplan-check signoff

test:
	bash scripts/ci_test.sh

bench:
	signoff run signoff/ers_top.toml --only lock,design,bench --out build/signoff/bench_top
	signoff run signoff/ers_stop.toml --only lock,design,bench --out build/signoff/bench_stop

model:
	$(MAKE) -C model

vectors:
	$(PYTHON) ref/gen_vectors.py

ref-test:
	$(PYTHON) -m pytest -q ref

stop-place:
	$(MAKE) -C flow stop-place NUM_THREADS=$(JOBS)

top-place:
	$(MAKE) -C flow top-place NUM_THREADS=$(JOBS)

signoff:
	JOBS=$(JOBS) bash scripts/signoff_all.sh

.PHONY: handoff
handoff:
	$(MAKE) -C flow handoff
.PHONY: timing-reports
timing-reports:
	$(MAKE) -C flow timing-reports

.PHONY: ir-maps
ir-maps:
	$(MAKE) -C flow stop-ir-maps top-ir-maps

.PHONY: virus-activity virus-schedule
virus-activity:
	JOBS=$(JOBS) bash scripts/virus_activity.sh

virus-schedule:
	JOBS=$(JOBS) bash scripts/virus_activity.sh --schedule tests/cases/virus.hex
