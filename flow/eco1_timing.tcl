set_thread_count 4
set build $::env(BUILD_DIR)
set start [clock seconds]
source flow/eco1_corners.tcl
read_db $build/eco1_clock.odb
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# new cells only
# The new cones come from synthesis at their smallest sizes, and the alignment buffer's address cone read -3.3 ns
# on placement estimates. Repair works on the whole netlist, since buffering is refused on a net with a held load,
# and afterwards every cell of 1.0 that it resized gets its own size back, so that no cell of 1.0 moves.
set new_names {}
foreach list {eco1_cells_added.txt eco1_clock_cells_added.txt} {
  set channel [open $build/$list]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lappend new_names $line
    }
  }
  close $channel
}
set is_new [dict create]
foreach name $new_names {
  dict set is_new $name 1
}
set masters [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    dict set masters [$inst getName] [$inst getMaster]
  }
}
set_dont_use [get_lib_cells {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}]
puts "eco1 timing: [llength $new_names] new cells, [dict size $masters] cells of 1.0"

# placement estimates on every net
# The routed nets of 1.0 read about as their wires do, and the new nets have none yet.
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set setup_before [sta::worst_slack -max -scene slow]
set tns_before [sta::total_negative_slack -max -scene slow]

# electrical rules, then setup
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
repair_design -slew_margin 10 -cap_margin 10

# 1.0's cells back to their own sizes
set restored 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1 timing: repair removed $name, a cell of 1.0"
  }
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr restored
  }
}

# legalize the new cells and those that repair added
set locked {}
set repair_added 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    incr repair_added
  } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

check_placement -verbose
global_connect
estimate_parasitics -placement
set setup_after [sta::worst_slack -max -scene slow]
set tns_after [sta::total_negative_slack -max -scene slow]
set_case_analysis 0 [get_ports scan_en]

write_db $build/eco1_place.odb

set report [open $build/eco1_timing.rpt w]
puts $report [format "%-34s %.3f -> %.3f ns" "setup slow, placement estimates" $setup_before $setup_after]
puts $report [format "%-34s %.3f -> %.3f ns" "setup tns slow" $tns_before $tns_after]
puts $report [format "%-34s %d" "cells added by repair" $repair_added]
puts $report [format "%-34s %d" "cells of 1.0 given their size back" $restored]
puts $report [format "%-34s %d s" "time" [expr {[clock seconds] - $start}]]
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $build/eco1_timing.rpt
puts "eco1 timing: [expr {[clock seconds] - $start}] s"
