set_thread_count 4
set build $::env(BUILD_DIR)
read_db $build/1_floorplan.odb
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# strap pitches
# TopMetal1 straps every 20 rows, Metal5 straps every eight rows for each net. The Metal5 pitch puts a strap of
# each net across the lower VDD! pins of every memory, which are 38.8 um tall.
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set row_height 3.78
set top_pitch [expr {20 * $row_height}]
set metal5_pitch [expr {8 * $row_height}]

# strap widths for DC current density
# The block's power is estimated at 150 mW, the vectorless figure of OpenSTA at placement (slow corner, default
# activity, no clock tree), until the workload's power is measured. The whole current is taken through TopMetal1
# straps that share it equally, and a Metal5 strap carries half the current of the area between two TopMetal1
# straps of its net. The limits are the kit's average DC current densities (mA per um of width), with a factor of
# two in hand.
set current_ma [expr {150.0 / 1.08}]
set top_straps [expr {int($core_width / $top_pitch)}]
set top_current [expr {$current_ma / $top_straps}]
set metal5_current [expr {$current_ma * $metal5_pitch * $top_pitch / ($core_width * $core_height) / 2}]
set top_width [expr {max(2.2, 2 * $top_current / 15.0)}]
set metal5_width [expr {max(1.6, 2 * $metal5_current / 2.0)}]
puts [format "pdn: %.1f mA a rail; TopMetal1 %.2f mA a strap, %.2f um wide; Metal5 %.3f mA a strap, %.2f um wide" \
  $current_ma $top_current $top_width $metal5_current $metal5_width]

# rails and supply pins
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -offset [expr {$top_pitch / 4}] -spacing [expr {$top_pitch / 2 - $top_width}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps
# They form a grid of their own. In the rails' grid, pdngen expects the rails to reach Metal5 and stops on the
# channels between the memories (PDN-0179). Each strap lies halfway between two rails, VSS and VDD four rows
# apart, because over a rail the strap's TopVia1 array and that of the rail's via stack overlap with different
# cut positions (TV1.b). Straps up to 2.6 um wide stay clear of the stacks.
define_pdn_grid -name straps -voltage_domains Core
add_pdn_stripe -grid straps -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {2.5 * $row_height}] -spacing [expr {4 * $row_height - $metal5_width}] -starts_with GROUND
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# memories
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4 and are joined where the Metal5 straps cross them.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist} -voltage_domains Core -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 Metal5}

pdngen

write_db $build/2_pdn.odb
