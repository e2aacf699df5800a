set_thread_count 8
set build $::env(BUILD_DIR)
set start [clock seconds]
source flow/eco1_corners.tcl
read_db $build/eco1_repair.odb
source flow/eco1_wire_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/route_settings.tcl
source flow/stage_report.tcl
source flow/eco1_changes.tcl
set block [ord::get_db_block]

# timing before, on sign-off's parasitics of the repair stage's database
estimate_parasitics -placement
read_corner_spef $build/signoff_repair/parasitics/slow_1p08V_125C.spef $build/signoff_repair/parasitics/fast_1p32V_m40C.spef
set before [timing_figures]
lassign [block_state $block] cells_before nets_before

# antenna rounds
# Rerouted long nets can break the rule again, so each round checks the routed wires, adds diodes, and routes
# the nets that changed. Only the diodes move, since every other cell is locked while they are legalized.
set antenna_before [check_antennas -report_file $build/eco1_antenna_before.rpt]
set antenna_nets $antenna_before
set rounds 0
set access_nets {}
set changed {}
set drc_count "-"
set rewired {}
while {$antenna_nets && $rounds < 3} {
  incr rounds
  lassign [block_state $block] cells_round nets_round
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set round_nets [changed_nets $block $cells_round $nets_round]
  set counts_before [wire_counts $block]
  route_global $round_nets $build/eco1_antenna_congestion.rpt
  check_placement -verbose
  set access_nets [concat $access_nets [route_detailed $build/eco1_antenna_drc.rpt]]
  set drc_count [drt::detailed_route_num_drvs]
  set rewired [lsort -unique [concat $rewired [rewired_nets $block $counts_before $round_nets]]]
  set changed [lsort -unique [concat $changed $round_nets]]
  set antenna_nets [check_antennas -report_file $build/eco1_antenna_nets.rpt]
  puts "eco1: antenna round $rounds, [llength $round_nets] nets routed again, $antenna_nets nets still over"
}
set changes [cell_changes $block $cells_before]

if {$rounds == 0} {
  # nothing to repair, so the database goes through as it is
  file copy -force $build/eco1_repair.odb $build/eco1_antenna.odb
  file mtime $build/eco1_antenna.odb [clock seconds]
  file delete -force $build/signoff_antenna
  file copy $build/signoff_repair $build/signoff_antenna
  set after $before
  set parasitics_after "unchanged"
  check_antennas -report_file $build/eco1_antenna_nets.rpt
} else {
  write_db $build/eco1_antenna.odb
  set parasitics_after [read_signoff_parasitics $build/eco1_antenna.odb $build/signoff_antenna]
  set after [timing_figures]
}

# report
set report [open $build/eco1_antenna.rpt w]
puts $report "sign-off's parasitics, mode func; before: the repair stage's database, after: this stage's"
write_timing $report $before $after
write_changes $report $changes
puts $report [format "%-34s %10d %10d" "antenna violations (nets)" $antenna_before $antenna_nets]
puts $report [format "%-34s %21d" "antenna rounds" $rounds]
puts $report [format "%-34s %21d" "nets routed again" [llength $changed]]
puts $report [format "%-34s %21d" "nets routed again for pin access" [llength $access_nets]]
puts $report [format "%-34s %21d" "other nets rewired by the router" [llength $rewired]]
puts $report [format "%-34s %21s" "router violations" $drc_count]
puts $report "sign-off's parasitics after: $parasitics_after"
puts $report [format "%-34s %21d" "minutes" [expr {([clock seconds] - $start) / 60}]]
close $report
