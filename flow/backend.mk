BACKEND_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_OUT ?= build/bethel_doa
BACKEND_OUT = $(abspath $(FLOW_OUT))
BACKEND_THREADS ?= 6
BACKEND_RUN = cd $(BACKEND_ROOT) && FLOW_OUT=$(BACKEND_OUT) openroad -exit -no_splash -threads $(BACKEND_THREADS)
BACKEND_TCL = $(BACKEND_ROOT)/flow

# clock tree and repair
$(BACKEND_OUT)/cts.odb: $(BACKEND_OUT)/placed.odb $(BACKEND_TCL)/cts.tcl $(BACKEND_TCL)/clock_tree.tcl \
  $(BACKEND_TCL)/clock_balance.tcl $(BACKEND_TCL)/figures.tcl
	$(BACKEND_RUN) -log $(BACKEND_OUT)/cts.log flow/cts.tcl

# global route, detailed route and fill
$(BACKEND_OUT)/final.odb: $(BACKEND_OUT)/cts.odb $(BACKEND_TCL)/route.tcl $(BACKEND_TCL)/figures.tcl
	$(BACKEND_RUN) -log $(BACKEND_OUT)/route.log flow/route.tcl

# layout with the cells' and SRAMs' own GDS
$(BACKEND_OUT)/final.gds: $(BACKEND_OUT)/final.odb $(BACKEND_TCL)/stream.py
	cd $(BACKEND_ROOT) && FLOW_OUT=$(BACKEND_OUT) klayout -zz -r flow/stream.py > $(BACKEND_OUT)/stream.log 2>&1

# views, one session a corner
VIEW_CORNERS = slow typical fast
$(BACKEND_OUT)/views/bethel_doa_%.lib: $(BACKEND_OUT)/final.odb $(BACKEND_TCL)/views.tcl
	cd $(BACKEND_ROOT) && FLOW_OUT=$(BACKEND_OUT) VIEW_CORNER=$* openroad -exit -no_splash \
	  -threads $(BACKEND_THREADS) -log $(BACKEND_OUT)/views_$*.log flow/views.tcl

$(BACKEND_OUT)/eco.odb: $(BACKEND_OUT)/final.odb $(BACKEND_TCL)/eco.tcl $(BACKEND_TCL)/eco_route.tcl $(BACKEND_TCL)/clock_balance.tcl
	$(BACKEND_RUN) -log $(BACKEND_OUT)/eco.log flow/eco.tcl

.PHONY: cts route final views eco
cts: $(BACKEND_OUT)/cts.odb
route: $(BACKEND_OUT)/final.odb
final: $(BACKEND_OUT)/final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(BACKEND_OUT)/views/bethel_doa_$(corner).lib)
eco: $(BACKEND_OUT)/eco.odb
