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
$(STAMPS)/route.md5: $(BACKEND_OUT)/cts.odb $(BACKEND_TCL)/route.tcl $(BACKEND_TCL)/figures.tcl $(BACKEND_COMMON) $(FLOW_SDC)
$(BACKEND_OUT)/route.odb: $(STAMPS)/route.md5
	$(BACKEND_RUN) -log $(BACKEND_OUT)/route.log flow/route.tcl

# repair on extracted parasitics, routed again
$(STAMPS)/final.md5: $(BACKEND_OUT)/route.odb $(BACKEND_TCL)/eco.tcl $(BACKEND_TCL)/eco_route.tcl \
  $(BACKEND_TCL)/clock_balance.tcl $(BACKEND_TCL)/figures.tcl $(BACKEND_COMMON) $(FLOW_SDC)
$(BACKEND_OUT)/final.odb: $(STAMPS)/final.md5
	$(BACKEND_RUN) -log $(BACKEND_OUT)/eco.log flow/eco.tcl

# closing ECO on each corner's parasitics, in a folder of its own
CLOSING_OUT = $(BACKEND_OUT)/closing
$(STAMPS)/closing.md5: $(BACKEND_OUT)/final.odb $(BACKEND_TCL)/closing.tcl $(BACKEND_TCL)/extract.tcl \
  $(BACKEND_TCL)/eco_route.tcl $(BACKEND_TCL)/sram_pins.tcl $(BACKEND_TCL)/clock_balance.tcl $(BACKEND_TCL)/figures.tcl \
  $(BACKEND_COMMON) $(FLOW_SDC)
$(CLOSING_OUT)/final.odb: $(STAMPS)/closing.md5
	mkdir -p $(CLOSING_OUT) && cp $(BACKEND_OUT)/final.odb $(CLOSING_OUT)/eco.odb
	cd $(BACKEND_ROOT) && FLOW_OUT=$(CLOSING_OUT) openroad -exit -no_splash -threads $(BACKEND_THREADS) \
	  -log $(CLOSING_OUT)/closing.log flow/closing.tcl

# setup misses after routing, mended on the closing stage's database and SPEF: the database of record
MEND_OUT = $(BACKEND_OUT)/mend
$(STAMPS)/mend.md5: $(CLOSING_OUT)/final.odb $(BACKEND_TCL)/mend.tcl $(BACKEND_TCL)/extract.tcl \
  $(BACKEND_TCL)/sram_pins.tcl $(BACKEND_TCL)/clock_balance.tcl $(BACKEND_TCL)/figures.tcl $(BACKEND_COMMON) $(FLOW_SDC)
$(MEND_OUT)/final.odb: $(STAMPS)/mend.md5
	mkdir -p $(MEND_OUT) && cp $(CLOSING_OUT)/final.odb $(MEND_OUT)/closed.odb
	cp $(CLOSING_OUT)/final_slow.spef $(MEND_OUT)/closed_slow.spef && cp $(CLOSING_OUT)/final_fast.spef $(MEND_OUT)/closed_fast.spef
	cd $(BACKEND_ROOT) && FLOW_OUT=$(MEND_OUT) openroad -exit -no_splash -threads $(BACKEND_THREADS) \
	  -log $(MEND_OUT)/mend.log flow/mend.tcl

# layout with the cells' and SRAMs' own GDS
$(STAMPS)/gds.md5: $(MEND_OUT)/final.odb $(BACKEND_TCL)/stream.py
$(MEND_OUT)/final.gds: $(STAMPS)/gds.md5
	cd $(BACKEND_ROOT) && FLOW_OUT=$(MEND_OUT) klayout -zz -r flow/stream.py > $(MEND_OUT)/stream.log 2>&1

# views, one session a corner, then one a mode for the constraints on every corner's SPEF
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
$(STAMPS)/views.md5: $(MEND_OUT)/final.odb $(BACKEND_TCL)/views.tcl $(BACKEND_TCL)/view_constraints.tcl \
  $(BACKEND_TCL)/kit.tcl $(BACKEND_TCL)/extract.tcl $(FLOW_SDC) $(BACKEND_ROOT)/constraints/shift.sdc
$(MEND_OUT)/views/bethel_doa_%.lib: $(STAMPS)/views.md5
	cd $(BACKEND_ROOT) && FLOW_OUT=$(MEND_OUT) VIEW_CORNER=$* openroad -exit -no_splash \
	  -threads $(BACKEND_THREADS) -log $(MEND_OUT)/views_$*.log flow/views.tcl
# the flow's own SDC, handed off before the modes were, leaves the folder
$(MEND_OUT)/views/bethel_doa_%.sdc: $(STAMPS)/views.md5 $(foreach corner,$(VIEW_CORNERS),$(MEND_OUT)/views/bethel_doa_$(corner).lib)
	rm -f $(MEND_OUT)/views/bethel_doa.sdc
	cd $(BACKEND_ROOT) && FLOW_OUT=$(MEND_OUT) VIEW_MODE=$* openroad -exit -no_splash \
	  -threads $(BACKEND_THREADS) -log $(MEND_OUT)/views_$*.log flow/view_constraints.tcl

.PHONY: cts route eco closing mend final views
cts: $(BACKEND_OUT)/cts.odb
route: $(BACKEND_OUT)/route.odb
eco: $(BACKEND_OUT)/final.odb
closing: $(CLOSING_OUT)/final.odb
mend: $(MEND_OUT)/final.odb
final: $(MEND_OUT)/final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(MEND_OUT)/views/bethel_doa_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(MEND_OUT)/views/bethel_doa_$(mode).sdc)
