BETHEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_OUT ?= $(BETHEL_ROOT)/build/bethel_doa
FLOW_THREADS ?= 8
ORFS_WORK = $(FLOW_OUT)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/bethel_doa/base

# content stamps
# a stage runs again when the content of its inputs changes, not their dates: each stage depends on a
# stamp of its inputs' checksums, which is rewritten only when one of them differs
STAMPS = $(abspath $(FLOW_OUT))/stamps
.PHONY: FORCE
FORCE:
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis through the stock flow
ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(BETHEL_ROOT)/flow/config.mk \
  BETHEL_ROOT=$(BETHEL_ROOT) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS)

SYNTH_SOURCES = $(wildcard $(BETHEL_ROOT)/rtl/*.sv) $(BETHEL_ROOT)/flow/config.mk $(BETHEL_ROOT)/flow/synth_canonicalize.tcl
$(STAMPS)/synth.md5: $(SYNTH_SOURCES)
$(FLOW_OUT)/synth.v: $(STAMPS)/synth.md5
	mkdir -p $(FLOW_OUT)
	rm -f $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/bethel_doa/base/synth_stat.txt $(FLOW_OUT)/synth_stat.txt

# floorplan to placement on the project's own scripts
OPENROAD_RUN = cd $(BETHEL_ROOT) && FLOW_OUT=$(FLOW_OUT) openroad -exit -no_splash -threads $(FLOW_THREADS)
FLOW_TCL = $(BETHEL_ROOT)/flow
FLOW_SDC = $(BETHEL_ROOT)/constraints/func.sdc $(BETHEL_ROOT)/constraints/bethel_doa.sdc
FLOW_COMMON = $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/load.tcl $(FLOW_TCL)/edit.tcl

$(STAMPS)/floorplan.md5: $(FLOW_OUT)/synth.v $(FLOW_TCL)/floorplan.tcl $(FLOW_COMMON)
$(FLOW_OUT)/floorplan.odb: $(STAMPS)/floorplan.md5
	$(OPENROAD_RUN) -log $(FLOW_OUT)/floorplan.log flow/floorplan.tcl

$(STAMPS)/macros.md5: $(FLOW_OUT)/floorplan.odb $(FLOW_TCL)/macros.tcl $(FLOW_COMMON)
$(FLOW_OUT)/macros.odb: $(STAMPS)/macros.md5
	$(OPENROAD_RUN) -log $(FLOW_OUT)/macros.log flow/macros.tcl

$(STAMPS)/pins.md5: $(FLOW_OUT)/macros.odb $(FLOW_TCL)/pins.tcl $(FLOW_COMMON)
$(FLOW_OUT)/pins.odb: $(STAMPS)/pins.md5
	$(OPENROAD_RUN) -log $(FLOW_OUT)/pins.log flow/pins.tcl

$(STAMPS)/scan.md5: $(FLOW_OUT)/pins.odb $(FLOW_TCL)/scan_replace.tcl $(FLOW_COMMON)
$(FLOW_OUT)/scan.odb: $(STAMPS)/scan.md5
	$(OPENROAD_RUN) -log $(FLOW_OUT)/scan.log flow/scan_replace.tcl

$(STAMPS)/pdn.md5: $(FLOW_OUT)/scan.odb $(FLOW_TCL)/pdn.tcl $(FLOW_COMMON)
$(FLOW_OUT)/pdn.odb: $(STAMPS)/pdn.md5
	$(OPENROAD_RUN) -log $(FLOW_OUT)/pdn.log flow/pdn.tcl

# global placement, scan chains and detailed placement in one session, saving global.odb and chains.odb on the way
$(STAMPS)/placed.md5: $(FLOW_OUT)/pdn.odb $(FLOW_TCL)/place.tcl $(FLOW_TCL)/scan_chains.tcl $(FLOW_TCL)/sram_pins.tcl $(FLOW_COMMON) $(FLOW_SDC)
$(FLOW_OUT)/placed.odb: $(STAMPS)/placed.md5
	$(OPENROAD_RUN) -log $(FLOW_OUT)/place.log flow/place.tcl

$(FLOW_OUT)/placed_timing.rpt: $(FLOW_OUT)/placed.odb $(FLOW_TCL)/report_timing.tcl
	$(OPENROAD_RUN) -log $(FLOW_OUT)/placed_timing.log flow/report_timing.tcl

$(FLOW_OUT)/placed.png: $(FLOW_OUT)/placed.odb $(FLOW_TCL)/layout_image.py
	LAYOUT_DEF=$(FLOW_OUT)/placed.def LAYOUT_PNG=$@ klayout -zz -r $(FLOW_TCL)/layout_image.py

.PHONY: synth floorplan place placed-timing layout-image check-floorplan check-floorplan-case
synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/pdn.odb
place: $(FLOW_OUT)/placed.odb
placed-timing: $(FLOW_OUT)/placed_timing.rpt
layout-image: $(FLOW_OUT)/placed.png

CHECK_FLOORPLAN = openroad -python -no_splash -exit $(FLOW_TCL)/check_floorplan.py

check-floorplan: $(FLOW_OUT)/placed.odb
	$(CHECK_FLOORPLAN) $(FLOW_OUT)/placed.odb

# the check must reject a database with a misplaced SRAM and a shifted stream pin, and one with
# a standard cell and an SRAM whose supply pins are on no net
check-floorplan-case: $(FLOW_OUT)/placed.odb
	$(OPENROAD_RUN) tests/cases/floorplan/sram_on_edge.tcl
	! $(CHECK_FLOORPLAN) $(FLOW_OUT)/floorplan_case.odb > $(FLOW_OUT)/floorplan_case.log
	grep -q "working factor .* from the west or east edge" $(FLOW_OUT)/floorplan_case.log
	grep -q "working factor is placed R0, expected MX" $(FLOW_OUT)/floorplan_case.log
	grep -q "strm_in_data\[5\] and strm_out_data\[5\] lie at different offsets" $(FLOW_OUT)/floorplan_case.log
	$(OPENROAD_RUN) tests/cases/floorplan/supply_open.tcl
	! $(CHECK_FLOORPLAN) $(FLOW_OUT)/supply_case.odb > $(FLOW_OUT)/supply_case.log
	grep -q "2 supply pins are on no net" $(FLOW_OUT)/supply_case.log
