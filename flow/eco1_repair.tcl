set_thread_count 8
set build $::env(BUILD_DIR)
set start [clock seconds]
source flow/eco1_corners.tcl
read_db $build/eco1_route.odb
source flow/eco1_wire_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/route_settings.tcl
source flow/stage_report.tcl
source flow/memory_inputs.tcl
source flow/eco1_changes.tcl
set block [ord::get_db_block]

# sign-off's parasitics of the routed database, written by the route stage
# The flow's own extraction reads setup about 0.25 ns worse than sign-off and would repair paths that pass.
# Nets that repair changes fall back on placement estimates, so those are made first.
estimate_parasitics -placement
read_corner_spef $build/signoff_route/parasitics/slow_1p08V_125C.spef $build/signoff_route/parasitics/fast_1p32V_m40C.spef

proc clock_pin {name} {
  set iterm [db_pin $name]
  return [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"}]
}

proc memory_pin {name} {
  set iterm [db_pin $name]
  return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}]
}

proc loads_without_diodes {name} {
  set net [[db_pin $name] getNet]
  set loads [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return $loads
}

# slew, capacitance and fanout violators
# Each is a list of check, pin, limit and value. The timer counts antenna diodes as fanout and sign-off does not,
# so a net over the limit by its diodes alone is listed apart. A line of another form stops the stage.
proc electrical_violators {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits}
  set violators {}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
      continue
    }
    # fanout lines come without a slack
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+ )?\s*\(VIOLATED\)$} $line -> pin limit value]} {
      if {$check eq "fanout" && [loads_without_diodes $pin] <= $limit} {
        lappend violators [list "diode fanout" $pin $limit $value]
      } else {
        lappend violators [list $check $pin $limit $value]
      }
    } elseif {![regexp {^(\s*|-+|Pin\s+Limit\s+\w+\s+Slack)$} $line]} {
      error "eco1: unread line in the electrical report: $line"
    }
  }
  return $violators
}

proc figures {} {
  set figures [timing_figures]
  set violators [electrical_violators]
  foreach check {slew capacitance fanout} {
    dict set figures $check [llength [lsearch -all -exact -index 0 $violators $check]]
  }
  dict set figures memory_slew [llength [lmap violator $violators {
    if {[lindex $violator 0] ne "slew" || ![memory_pin [lindex $violator 1]]} continue
    set violator
  }]]
  dict set figures violators $violators
  return $figures
}

set before [figures]
puts "eco1: before: [dict remove $before violators]"
set released_cells [lindex [database_state $::env(BASE_DIR)/final.odb] 0]
lassign [block_state $block] cells_start nets_start

set unrouted_names {}
proc unroute_worst_endpoint {path_delay} {
  global unrouted_names
  if {![design_is_routed]} {
    return
  }
  set endpoint [get_property [lindex [find_timing_paths -path_delay $path_delay -sort_by_slack] 0] endpoint]
  # an output port's net is found through its block terminal
  set bterm [[ord::get_db_block] findBTerm [get_full_name $endpoint]]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set net [sta::sta_to_db_net [get_nets -of_objects $endpoint]]
  }
  if {[$net getWire] eq "NULL"} {
    return
  }
  puts "eco1: wire of [$net getName] removed ahead of repair_timing"
  odb::dbWire_destroy [$net getWire]
  lappend unrouted_names [$net getName]
}

# rounds of setup, hold and electrical repair, each routed and read again on sign-off's parasitics
set round_before $before
set after $before
set rounds {}
set restored 0
set drc_count "-"
set access_nets {}
set rewired {}
set routed {}
set parasitics_after "unchanged"
set estimated $before
for {set round 1} {$round <= 5} {incr round} {
  lassign [block_state $block] cells_before nets_before

  # slew, capacitance and fanout
  # Clock nets are left to the tree, so their violators are reported only. A net over the fanout limit by its
  # diodes alone is kept from repair_design, which would split its loads with a buffer that can land on a
  # critical path. scan_en stays free during repair, as in the earlier stages.
  unset_case_analysis [get_ports scan_en]
  set diode_nets {}
  set electrical_fix 0
  foreach violator [dict get $round_before violators] {
    lassign $violator check name
    if {$check eq "diode fanout"} {
      set net [get_nets -of_objects [get_pins [string map {\\ {}} $name]]]
      if {![[sta::sta_to_db_net $net] isDoNotTouch]} {
        lappend diode_nets $net
      }
    } elseif {![clock_pin $name] && !($check eq "slew" && [memory_pin $name])} {
      set electrical_fix 1
    }
  }
  if {$electrical_fix} {
    if {[llength $diode_nets]} {
      set_dont_touch $diode_nets
    }
    repair_design -slew_margin 10 -cap_margin 10
    if {[llength $diode_nets]} {
      unset_dont_touch $diode_nets
    }
  }

  # memory inputs near their slew limit get a buffer beside the driver, as in the route stages
  buffer_memory_inputs

  # With every net routed, repair_timing takes its parasitics from incremental global routing, which this session
  # has not run, and crashed on its first resized cell. The net at the worst endpoint therefore loses its wire
  # first, so that repair works on sign-off's parasitics with placement estimates for changed nets. That net is
  # routed again with the others.

  # setup
  # Setup is repaired at the timing stage. Each setup repair tried here on a routed database at -0.099 ns made
  # sign-off's slack worse once its nets were routed again among the routed ones: full repair in rounds gave
  # -0.323 and then -0.490 ns, sizing alone -0.212 ns, while their estimates read +0.053, -0.002 and -0.044 ns.
  # A miss that routing leaves is still sized up on its paths, and only then: new nets of the error counter that
  # detoured among 1.0's wires read -1.25 ns after routing at a path of +1.33 ns on placement estimates. Each
  # round's resized cells are routed again and detour too, so rounds with a 0.02 ns margin read -0.501, -0.151
  # and -0.010 ns on sign-off's parasitics at their ends; the margin is therefore 0.05 ns, with up to five rounds.
  # Only new cells are sized, with scan_en at 0 as in sign-off, since with scan_en free it sized 58 cells, 29 of
  # them 1.0's, which no longer fitted in their places. Hold and electrical repair add few cells and stay.
  set_case_analysis 0 [get_ports scan_en]
  if {[corner_worst_slack max slow] < 0} {
    set held_cells {}
    foreach inst [$block getInsts] {
      if {[dict exists $released_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
      }
    }
    unroute_worst_endpoint max
    repair_timing -setup -sequence sizeup -setup_margin 0.05 -skip_last_gasp
    foreach inst $held_cells {
      $inst setDoNotTouch 0
    }
  }
  unset_case_analysis [get_ports scan_en]

  # hold
  if {[corner_worst_slack min slow] < 0 || [corner_worst_slack min fast] < 0} {
    unroute_worst_endpoint min
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
  }

  set_case_analysis 0 [get_ports scan_en]
  set estimated [figures]
  puts "eco1: after repair, placement estimates on changed nets: [dict remove $estimated violators]"

  set changes [cell_changes $block $cells_before]
  set changed [changed_nets $block $cells_before $nets_before]
  foreach name $unrouted_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ni $changed} {
      lappend changed $net
    }
  }

  if {[llength $changed] == 0} {
    # nothing changed, so the routed database goes through as it is
    if {$round == 1} {
      file copy -force $build/eco1_route.odb $build/eco1_repair.odb
      file mtime $build/eco1_repair.odb [clock seconds]
      file delete -force $build/signoff_repair
      file copy $build/signoff_route $build/signoff_repair
    }
    break
  } else {
    # legalize new and resized cells only
    # Every other cell is locked in place, so that its wires stay valid.
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" &&
          $inst ni [dict get $changes added] && $inst ni [dict get $changes resized]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }

    # 1.0's cells stay in place
    # A cell of 1.0 that repair sized up keeps its new size where it still fits. One that legalization had to move
    # gets its own size and place back, which the frozen placement requires, and new cells make room for it.
    foreach inst [dict get $changes resized] {
      set name [$inst getName]
      if {![dict exists $released_cells $name]} {
        continue
      }
      lassign [dict get $released_cells $name] master location orient
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
      }
    }
    if {$restored > 0} {
      set locked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $released_cells [$inst getName]]} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
    }
    puts "eco1: $restored cells of 1.0 given their size and place back"
    check_placement -verbose
    set changes [cell_changes $block $cells_before]
    set changed [lsort -unique [concat $changed [changed_nets $block $cells_before $nets_before]]]

    set counts_before [wire_counts $block]
    route_global $changed $build/eco1_repair_congestion.rpt
    lappend access_nets {*}[route_detailed $build/eco1_repair_drc.rpt]
    set drc_count [drt::detailed_route_num_drvs]
    lappend rewired {*}[rewired_nets $block $counts_before $changed]
    lappend routed {*}[lmap net $changed {$net getName}]
    write_db $build/eco1_repair.odb

    set parasitics_after [read_signoff_parasitics $build/eco1_repair.odb $build/signoff_repair]
    set after [figures]
  }
  lappend rounds [list $round [dict get $estimated setup_slow] [dict get $after setup_slow] [dict get $after hold_slow] \
    [dict get $after hold_fast]]
  puts [format "eco1: round %d, setup %.3f ns estimated, %.3f ns on sign-off's parasitics" $round \
    [dict get $estimated setup_slow] [dict get $after setup_slow]]
  if {[dict get $after setup_slow] >= 0 && [dict get $after hold_slow] >= 0 && [dict get $after hold_fast] >= 0} {
    break
  }
  set round_before $after

}
set changes [cell_changes $block $cells_start]
set changed [lsort -unique $routed]
set antenna_nets [check_antennas -report_file $build/eco1_repair_antennas.rpt]

# report
set report [open $build/eco1_repair.rpt w]
puts $report "sign-off's parasitics, mode func; before: the route stage's database, after: this stage's"
write_timing $report $before $after
foreach {key label} {slew "slew violators" capacitance "capacitance violators" fanout "fanout violators"
    memory_slew "memory pin slew violators"} {
  puts $report [format "%-34s %10d %10d" $label [dict get $before $key] [dict get $after $key]]
}
puts $report [format "after repair, placement estimates on changed nets: setup wns slow %.3f ns, hold wns fast %.3f ns" \
  [dict get $estimated setup_slow] [dict get $estimated hold_fast]]
write_changes $report $changes
puts $report [format "%-34s %21d" "cells of 1.0 given size and place back" $restored]
foreach round $rounds {
  puts $report [format "round %d: setup %.3f ns estimated, on sign-off's parasitics setup %.3f, hold %.3f slow, %.3f fast" {*}$round]
}
puts $report [format "%-34s %21d" "nets routed again" [llength $changed]]
puts $report [format "%-34s %21d" "nets routed again for pin access" [llength $access_nets]]
puts $report [format "%-34s %21d" "other nets rewired by the router" [llength $rewired]]
puts $report [format "%-34s %21s" "router violations" $drc_count]
puts $report [format "%-34s %21d" "antenna violations (nets)" $antenna_nets]
puts $report "sign-off's parasitics after: $parasitics_after"
puts $report [format "%-34s %21d" "minutes" [expr {([clock seconds] - $start) / 60}]]
foreach {key label} {before "violators before" after "violators after"} {
  puts $report "\n$label"
  foreach violator [dict get [set $key] violators] {
    set net_type [expr {[clock_pin [lindex $violator 1]] ? "clock net" : ""}]
    puts $report [format "  %-12s %-60s %8s %8s  %s" {*}$violator $net_type]
  }
}
foreach kind {added resized} {
  puts $report "\ncells $kind"
  foreach inst [dict get $changes $kind] {
    puts $report "  [$inst getName] [[$inst getMaster] getName]"
  }
}
close $report
stage_report $build/eco1_repair_paths.rpt
