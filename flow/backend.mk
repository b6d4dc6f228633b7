BACKEND_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_OUT ?= build/bethel_doa
BACKEND_OUT = $(abspath $(FLOW_OUT))
BACKEND_THREADS ?= 8
BACKEND_RUN = cd $(BACKEND_ROOT) && FLOW_OUT=$(BACKEND_OUT) openroad -exit -no_splash -threads $(BACKEND_THREADS)
BACKEND_TCL = $(BACKEND_ROOT)/flow
BACKEND_COMMON = $(BACKEND_TCL)/kit.tcl $(BACKEND_TCL)/load.tcl $(BACKEND_TCL)/edit.tcl

# clock tree and repair
$(STAMPS)/cts.md5: $(BACKEND_OUT)/placed.odb $(BACKEND_TCL)/cts.tcl $(BACKEND_TCL)/clock_tree.tcl \
  $(BACKEND_TCL)/clock_balance.tcl $(BACKEND_TCL)/figures.tcl $(BACKEND_COMMON) $(FLOW_SDC)
$(BACKEND_OUT)/cts.odb: $(STAMPS)/cts.md5
	$(BACKEND_RUN) -log $(BACKEND_OUT)/cts.log flow/cts.tcl

# global route, detailed route and fill
$(STAMPS)/route.md5: $(BACKEND_OUT)/cts.odb $(BACKEND_TCL)/route.tcl $(BACKEND_TCL)/extract.tcl $(BACKEND_TCL)/figures.tcl $(BACKEND_COMMON) $(FLOW_SDC)
$(BACKEND_OUT)/route.odb: $(STAMPS)/route.md5
	$(BACKEND_RUN) -log $(BACKEND_OUT)/route.log flow/route.tcl

# the one ECO stage on the routed database, in three rounds on each corner's extraction: the database of record
$(STAMPS)/final.md5: $(BACKEND_OUT)/route.odb $(BACKEND_TCL)/eco.tcl $(BACKEND_TCL)/extract.tcl \
  $(BACKEND_TCL)/sram_pins.tcl $(BACKEND_TCL)/clock_balance.tcl $(BACKEND_TCL)/figures.tcl $(BACKEND_COMMON) $(FLOW_SDC)
$(BACKEND_OUT)/final.odb: $(STAMPS)/final.md5
	cd $(BACKEND_ROOT) && ECO_ROUND=1 FLOW_OUT=$(BACKEND_OUT) openroad -exit -no_splash -threads $(BACKEND_THREADS) \
	  -log $(BACKEND_OUT)/eco_1.log flow/eco.tcl
	cd $(BACKEND_ROOT) && ECO_ROUND=2 FLOW_OUT=$(BACKEND_OUT) openroad -exit -no_splash -threads $(BACKEND_THREADS) \
	  -log $(BACKEND_OUT)/eco_2.log flow/eco.tcl
	cd $(BACKEND_ROOT) && ECO_ROUND=3 FLOW_OUT=$(BACKEND_OUT) openroad -exit -no_splash -threads $(BACKEND_THREADS) \
	  -log $(BACKEND_OUT)/eco_3.log flow/eco.tcl

# layout with the cells' and SRAMs' own GDS
$(STAMPS)/gds.md5: $(BACKEND_OUT)/final.odb $(BACKEND_TCL)/stream.py
$(BACKEND_OUT)/final.gds: $(STAMPS)/gds.md5
	cd $(BACKEND_ROOT) && FLOW_OUT=$(BACKEND_OUT) klayout -zz -r flow/stream.py > $(BACKEND_OUT)/stream.log 2>&1

# views, one session a corner and mode, then one a mode for the constraints on every corner's SPEF
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
$(STAMPS)/views.md5: $(BACKEND_OUT)/final.odb $(BACKEND_TCL)/views.tcl $(BACKEND_TCL)/pin_antenna.tcl $(BACKEND_TCL)/view_constraints.tcl \
  $(BACKEND_TCL)/kit.tcl $(BACKEND_TCL)/extract.tcl $(FLOW_SDC) $(BACKEND_ROOT)/constraints/shift.sdc
$(BACKEND_OUT)/views/bethel_doa_%.lib: $(STAMPS)/views.md5
	cd $(BACKEND_ROOT) && FLOW_OUT=$(BACKEND_OUT) VIEW_CORNER=$* openroad -exit -no_splash \
	  -threads $(BACKEND_THREADS) -log $(BACKEND_OUT)/views_$*.log flow/views.tcl
# the shift mode's models, on the parasitics that the corner's func session wrote
$(BACKEND_OUT)/views/bethel_doa_shift_%.lib: $(STAMPS)/views.md5 $(BACKEND_OUT)/views/bethel_doa_%.lib
	cd $(BACKEND_ROOT) && FLOW_OUT=$(BACKEND_OUT) VIEW_CORNER=$* VIEW_MODE=shift openroad -exit -no_splash \
	  -threads $(BACKEND_THREADS) -log $(BACKEND_OUT)/views_shift_$*.log flow/views.tcl
# the flow's own SDC, handed off before the modes were, leaves the folder
$(BACKEND_OUT)/views/bethel_doa_%.sdc: $(STAMPS)/views.md5 $(foreach corner,$(VIEW_CORNERS),$(BACKEND_OUT)/views/bethel_doa_$(corner).lib)
	rm -f $(BACKEND_OUT)/views/bethel_doa.sdc
	cd $(BACKEND_ROOT) && FLOW_OUT=$(BACKEND_OUT) VIEW_MODE=$* openroad -exit -no_splash \
	  -threads $(BACKEND_THREADS) -log $(BACKEND_OUT)/views_$*.log flow/view_constraints.tcl

.PHONY: cts route eco final views
cts: $(BACKEND_OUT)/cts.odb
route: $(BACKEND_OUT)/route.odb
eco: $(BACKEND_OUT)/final.odb
final: $(BACKEND_OUT)/final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(BACKEND_OUT)/views/bethel_doa_$(corner).lib) \
  $(foreach corner,$(VIEW_CORNERS),$(BACKEND_OUT)/views/bethel_doa_shift_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(BACKEND_OUT)/views/bethel_doa_$(mode).sdc)
