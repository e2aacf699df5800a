set_thread_count 8
set build $::env(BUILD_DIR)
set start [clock seconds]
source flow/eco1_corners.tcl
read_db $build/eco1_place.odb
source flow/eco1_wire_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/route_settings.tcl
source flow/stage_report.tcl
source flow/eco1_changes.tcl
set block [ord::get_db_block]

# Fill goes before routing and comes back in the finish stage.
remove_fillers

# Nets that the edits left without pins go, since a wire without pins stops the SPEF reader.
set empty_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts "eco1: net [$net getName] has no pins and is removed"
    odb::dbNet_destroy $net
    incr empty_nets
  }
}

# changes against the released database
# Wires of changed nets go now, so that the timing before routing reads placement estimates on them.
lassign [database_state $::env(BASE_DIR)/final.odb] cells_released nets_released
set changes [cell_changes $block $cells_released]
set changed [changed_nets $block $cells_released $nets_released]
set unrouted [unrouted_nets $block]
foreach net $unrouted {
  if {$net ni $changed} {
    lappend changed $net
  }
}
set counts_before [wire_counts $block]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# timing before
write_db $build/eco1_route_input.odb
set parasitics_before [read_signoff_parasitics $build/eco1_route_input.odb $build/signoff_route_input]
set before [timing_figures]
file delete $build/eco1_route_input.odb

# global route of the changed nets
route_global $changed $build/eco1_route_congestion.rpt

# detailed route
set access_nets [route_detailed $build/eco1_route_drc.rpt]
set drc_count [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $build/eco1_route_antennas.rpt]
set still_unrouted [llength [unrouted_nets $block]]
set rewired [rewired_nets $block $counts_before $changed]
write_db $build/eco1_route.odb

# timing after, on sign-off's parasitics of the routed database
set parasitics_after [read_signoff_parasitics $build/eco1_route.odb $build/signoff_route]
set after [timing_figures]

# report
set report [open $build/eco1_route.rpt w]
puts $report "sign-off's parasitics, mode func; before: the input, with placement estimates on changed nets"
write_timing $report $before $after
write_changes $report $changes
puts $report [format "%-34s %21d" "nets changed" [llength $changed]]
puts $report [format "%-34s %21d" "nets without wires in the input" [llength $unrouted]]
puts $report [format "%-34s %21d" "nets without pins removed" $empty_nets]
puts $report [format "%-34s %21d" "nets routed again for pin access" [llength $access_nets]]
puts $report [format "%-34s %21d" "nets without wires after routing" $still_unrouted]
puts $report [format "%-34s %21d" "other nets rewired by the router" [llength $rewired]]
puts $report [format "%-34s %21d" "router violations" $drc_count]
puts $report [format "%-34s %21d" "antenna violations (nets)" $antenna_nets]
puts $report "sign-off's parasitics before: $parasitics_before"
puts $report "sign-off's parasitics after: $parasitics_after"
puts $report [format "%-34s %21d" "minutes" [expr {([clock seconds] - $start) / 60}]]
puts $report "\nnets changed"
foreach net $changed {
  puts $report "  [$net getName]"
}
puts $report "\nother nets rewired by the router (wire entry count changed)"
foreach name $rewired {
  puts $report "  $name"
}
close $report
stage_report $build/eco1_route_paths.rpt

if {$still_unrouted} {
  error "eco1: $still_unrouted nets without wires after routing"
}
