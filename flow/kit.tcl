set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set flow_out $::env(FLOW_OUT)

# capacitance of each corner against the kit's nominal figures, as the sign-off timing reads the layout
set corner_scale {slow 1.12 typical 1.0 fast 0.88}
