set memories {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set platform_cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# slow and fast corners, each on both revisions of the standard-cell Liberty
# Sign-off reads the flow platform's revision 0.1.3, and the hand-off views the kit's 0.1.4, which gives many input
# pins a capacitance range where 0.1.3 has one value. The timer takes the range's upper end for setup and its lower
# end for hold. On 1.0's routed database 0.1.4 read worse at nearly every endpoint, but hold at the output ports,
# whose budgets count from the clock tree, read up to 11 ps better at the fast corner. Repair therefore works on
# both, and the figures below take the worse. The memories' fast view is characterized at -55 C and stands in for
# the cells' -40 C corner. Their Liberty is read again for the kit's corners, where the timer warns that the
# library exists (STA-1140) and keeps a copy for each corner.
set corner_scenes {slow {slow slow_kit} fast {fast fast_kit}}
define_corners slow fast slow_kit fast_kit
foreach {corner folder cells macros} [list slow $platform_cells slow_1p08V_125C slow_1p08V_125C \
    fast $platform_cells fast_1p32V_m40C fast_1p32V_m55C slow_kit $kit_cells slow_1p08V_125C slow_1p08V_125C \
    fast_kit $kit_cells fast_1p32V_m40C fast_1p32V_m55C] {
  read_liberty -corner $corner $folder/sg13g2_stdcell_$cells.lib
  foreach macro $memories {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macros.lib
  }
}

# worst slack and total negative slack of a corner over both revisions
proc corner_worst_slack {min_max corner} {
  return [tcl::mathfunc::min {*}[lmap scene [dict get $::corner_scenes $corner] {
    sta::worst_slack -$min_max -scene $scene
  }]]
}

proc corner_negative_slack {min_max corner} {
  return [tcl::mathfunc::min {*}[lmap scene [dict get $::corner_scenes $corner] {
    sta::total_negative_slack -$min_max -scene $scene
  }]]
}

# one SPEF for each corner, read for both revisions
proc read_corner_spef {slow fast} {
  foreach {corner spef} [list slow $slow fast $fast] {
    foreach scene [dict get $::corner_scenes $corner] {
      read_spef -corner $scene $spef
    }
  }
}
