# Bethel-DOA block build: unit benches, sign-off runs and the physical flow
SHELL := /bin/bash
.DEFAULT_GOAL := all
BETHEL_ROOT := $(CURDIR)
SIGNOFF_CONFIG := signoff/bethel_doa.toml

include flow/flow.mk
include flow/backend.mk
include flow/checks/checks.mk

.PHONY: all test test-sources unit cases lint bench-local unit-sizes unit-sizes-case signoff-function early signoff record

all: test

# unit benches
UNIT_BENCHES := rotator qr front fit ring
unit:
	set -e; for bench in $(UNIT_BENCHES); do bash tests/$$bench/run.sh; done

# test vectors from the model
cases:
	python3 model/gen_cases.py
	python3 tests/rotator/gen_cases.py
	python3 tests/qr/gen_cases.py
	python3 tests/front/gen_cases.py
	python3 tests/fit/gen_cases.py

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module bethel_doa \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(foreach m,256x48 256x32 64x64 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(m)_c2_bm_bist.v) \
	  tests/models/sg13g2_slgcp_1.sv +define+FUNCTIONAL

bench-local:
	bash tests/bench/run.sh

# cells, flops and area by unit in the synthesized netlist, with the kit's typical areas
TYPICAL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,256x48 256x32 64x64 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_typ_1p20V_25C.lib)
unit-sizes:
	python3 flow/unit_sizes.py $(FLOW_OUT)/synth.v --liberty $(TYPICAL_LIBERTY)

# the count must fail on a cell that reaches no unit and on totals that differ from the statistics
UNIT_SIZES_CASES = $(BETHEL_ROOT)/build/work/unit_sizes
unit-sizes-case:
	mkdir -p $(UNIT_SIZES_CASES)
	! python3 flow/unit_sizes.py tests/cases/unit_sizes/dangling.v --stat tests/cases/unit_sizes/stat.txt \
	  --liberty $(TYPICAL_LIBERTY) > $(UNIT_SIZES_CASES)/dangling.log
	grep -q "_000003_ (sg13g2_nand2_1) reaches no register" $(UNIT_SIZES_CASES)/dangling.log
	! python3 flow/unit_sizes.py tests/cases/unit_sizes/miscounted.v --stat tests/cases/unit_sizes/stat.txt \
	  --liberty $(TYPICAL_LIBERTY) > $(UNIT_SIZES_CASES)/miscounted.log
	grep -q "2 cells counted, 3 in" $(UNIT_SIZES_CASES)/miscounted.log

# sign-off groups that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# constraints and taps on the placed database
early: $(FLOW_OUT)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/placed.odb

# the test command of the README: what CI runs on every landing
# the unit benches and the sign-off groups need only the sources, so they run beside the flow at a lower priority,
# since the flow's stages set the time of the test
TEST_JOBS ?= 4
test:
	$(MAKE) -j $(TEST_JOBS) --output-sync=target place early check-floorplan check-floorplan-case test-sources

test-sources:
	nice -n 10 $(MAKE) unit signoff-function

# full sign-off from a clean checkout: every stage to GDS, the views, the command and the own checks
# the checks run even when the command fails, and the target then fails with it
SIGNOFF_JOBS ?= 12
signoff: $(BACKEND_OUT)/final.gds views
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) -k checks || status=1; exit $$status

# the same, writing the run's figures to runs/signoff.csv
record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record
