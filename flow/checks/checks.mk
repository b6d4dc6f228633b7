# the project's own checks, on the flow's databases
FLOW_OUT ?= build/bethel_doa
CHECKS = flow/checks
CHECKS_PYTHON ?= python3

# inputs, by stage of the flow
# the database of record and its views
RECORD_OUT ?= $(FLOW_OUT)
CHECK_ODB ?= $(RECORD_OUT)/final.odb
CHECK_SPEF ?= $(foreach corner,slow typical fast,$(corner)=$(RECORD_OUT)/views/bethel_doa_$(corner).spef)
CHECK_NETLIST ?= $(CHECK_ODB)
CHECK_CHAINS ?= $(FLOW_OUT)/chains.txt
CHECK_LEF ?= $(RECORD_OUT)/views/bethel_doa.lef
CHECK_GDS ?= $(RECORD_OUT)/final.gds
CHECK_MODELS ?= $(foreach corner,slow typical fast,$(corner)=$(RECORD_OUT)/views/bethel_doa_$(corner).lib)
CHECK_SHIFT_MODELS ?= $(foreach corner,slow typical fast,$(corner)=$(RECORD_OUT)/views/bethel_doa_shift_$(corner).lib)
CHECK_SPEF_ARGS = $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))
CHECK_DEF ?= $(RECORD_OUT)/final.def
CHECK_VIEW_NETLIST ?= $(RECORD_OUT)/views/bethel_doa.v
CHECK_SDC ?= $(foreach mode,func shift,$(mode)=$(RECORD_OUT)/views/bethel_doa_$(mode).sdc)

.PHONY: checks check-clock-tree check-utilization check-idle-power check-four-state check-scan-shift \
  check-abutment check-array-decks check-models check-views check-bad-inputs gatesim-views clock-insertion

checks: check-clock-tree check-utilization check-idle-power check-four-state check-scan-shift \
  check-abutment check-array-decks check-models check-views

check-clock-tree:
	$(CHECKS_PYTHON) $(CHECKS)/clock_tree.py $(CHECK_ODB) $(CHECK_SPEF_ARGS)

check-utilization:
	$(CHECKS_PYTHON) $(CHECKS)/utilization.py $(CHECK_ODB)

check-idle-power:
	$(CHECKS_PYTHON) $(CHECKS)/idle_power.py $(CHECK_ODB) $(CHECK_SPEF_ARGS)

check-four-state:
	$(CHECKS_PYTHON) $(CHECKS)/four_state.py $(CHECK_NETLIST)

check-scan-shift:
	$(CHECKS_PYTHON) $(CHECKS)/scan_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS)

check-abutment:
	$(CHECKS_PYTHON) $(CHECKS)/abutment.py $(CHECK_LEF)

check-array-decks:
	$(CHECKS_PYTHON) $(CHECKS)/array_decks.py $(CHECK_GDS) --odb $(CHECK_ODB) --seams 60

check-models:
	$(CHECKS_PYTHON) $(CHECKS)/model_vs_flat.py $(CHECK_NETLIST) --models $(CHECK_MODELS) \
	  --shift-models $(CHECK_SHIFT_MODELS) $(CHECK_SPEF_ARGS)

check-views:
	$(CHECKS_PYTHON) $(CHECKS)/views.py $(CHECK_LEF) --gds $(CHECK_GDS) --def $(CHECK_DEF) \
	  --netlist $(CHECK_VIEW_NETLIST) --sdc $(CHECK_SDC)

# the top-level testbench on the hand-off netlist, short runs only
GATESIM_TESTS ?= idle
gatesim-views:
	$(CHECKS_PYTHON) $(CHECKS)/gatesim_views.py $(CHECK_VIEW_NETLIST) --tests $(GATESIM_TESTS)

# insertion delays of the integration notes, one corner a session
clock-insertion: views
	set -e; for corner in slow typical fast; do \
	  FLOW_OUT=$(abspath $(RECORD_OUT)) INSERTION_CORNER=$$corner openroad -exit -no_splash -threads 4 \
	    -log $(RECORD_OUT)/clock_insertion_$$corner.log flow/report_clock_insertion.tcl; \
	done
	cat $(foreach corner,slow typical fast,$(RECORD_OUT)/clock_insertion_$(corner).rpt)

check-bad-inputs:
	bash tests/checks/run_bad_inputs.sh
