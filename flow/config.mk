export DESIGN_NAME = bethel_doa
export DESIGN_NICKNAME = bethel_doa
export PLATFORM = ihp-sg13g2

# sources
# the package comes first, since every unit imports it
BETHEL_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BETHEL_RTL ?= $(BETHEL_ROOT)/rtl/bethel_pkg.sv $(filter-out %/bethel_pkg.sv,$(sort $(wildcard $(BETHEL_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(BETHEL_RTL)
export SDC_FILE = $(BETHEL_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# sram views
# the platform folder lacks the 256x32 Liberty, so every SRAM view comes from the PDK
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(m).gds)

# synthesis
# mapped against the slow corner, where the 6.944 ns period has to close
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 6944
# state registers keep their written encoding, because the rtl check pairs them bit by bit
export SYNTH_ARGS = -nofsm
export SYNTH_CANONICALIZE_TCL = $(BETHEL_ROOT)/flow/synth_canonicalize.tcl
# the area script maps for delay here and gave faster logic on this kit than the speed script
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
