set memories {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# slow and fast corners, with the standard-cell Liberty that sign-off reads
# Sign-off takes the cells' Liberty from the flow platform (revision 0.1.3). The kit's own (0.1.4), which the
# release flow reads, put the worst setup path of the released database 0.248 ns slower on the same parasitics
# (+0.024 against +0.272 ns), so repair on it would mend paths that sign-off passes. The memories' fast view is
# characterized at -55 C and stands in for the cells' -40 C corner.
define_corners slow fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
  foreach macro $memories {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macros.lib
  }
}
