# Jelep-FPU build

THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/jelep_fpu.toml
export TMPDIR := /tmp

.PHONY: all cases model-test bench mutants coverage early ci check-floorplan cell-count signoff

all: place

include flow/flow.mk
include flow/units.mk
include eco/eco.mk
include flow/views.mk
include scripts/power.mk
-include tb/tb.mk
include scripts/checks.mk

# reference model and case files
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# lock, design and bench, then mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants -j $(THREADS)

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage -j $(THREADS)

# floorplan and scan targets on the placed database
check-floorplan: place
	openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/place.odb --out build/signoff/early -j $(THREADS)

# cell count of the final database against the plan
cell-count: final
	CELL_COUNT_DB=$(FLOW_DIR)/final.odb openroad -no_init -no_splash -exit -threads 1 scripts/cell_count.tcl

# build to GDS, then the sign-off command and the project's own checks
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh

# the test command of CI
ci:
	sh scripts/ci.sh
