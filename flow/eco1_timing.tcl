set_thread_count 4
set build $::env(BUILD_DIR)
set start [clock seconds]
source flow/eco1_corners.tcl
read_db $build/eco1_clock.odb
source flow/eco1_wire_rc.tcl
source flow/eco1_changes.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# new cells only
# The new cones come from synthesis at their smallest sizes, and the alignment buffer's address cone read -3.3 ns
# on placement estimates. Repair works on the whole netlist, since buffering is refused on a net with a held load,
# and no cell of 1.0 moves (below).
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
# The routed nets of 1.0 read about as their wires do, and the new nets have none yet. Repair sees scan_en free,
# as in 1.0's placement, and works to a 1.0 ns transition, since single-size gates of the new cones drove long
# wires to the alignment buffer's address pins at 1.25 ns.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set setup_before [corner_worst_slack max slow]
set tns_before [corner_negative_slack max slow]
unset_case_analysis [get_ports scan_en]
set_max_transition 1.0 [current_design]

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# the new flops' resets
# The cones stage put the new flops' reset pins on leaf nets of 1.0's reset tree, whose sg13g2_buf_1 stages then
# drove up to 0.22 pF, and the recovery checks of the error counter missed by 0.5 ns after routing. On each such
# net the new flops take their reset from a buffer of their own, so that 1.0's reset tree keeps its load.
set reset_groups [dict create]
foreach name $new_names {
  if {![string match *_reg $name]} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco1 timing: no new register $name"
  }
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    dict lappend reset_groups [[$reset getNet] getName] "$name/RESET_B"
  }
}
set reset_buffers 0
dict for {net_name pins} $reset_groups {
  set net [$block findNet $net_name]
  set old_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $is_new [[$iterm getInst] getName]]} {
      incr old_loads
    }
  }
  if {$old_loads == 0} {
    continue
  }
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -location $location -buffer_name eco1_reset \
    -net_name eco1_reset_net
  incr reset_buffers
}
puts "eco1 timing: $reset_buffers reset buffers for [dict size $reset_groups] reset nets of new flops"

# electrical rules, then setup, in rounds
# Repair alone reached +0.105 ns on placement estimates, but legalization then gave 30 sized-up cells of 1.0 their
# size and place back and moved repair's new buffers, and the stage ended at -0.426 ns. Each round therefore
# legalizes at once, holds the cells of 1.0 that did not fit at their own size (dont_touch) so that the next round
# works round them, and repairs again from the legal places. The estimates take the ECO's wire scale
# (flow/eco1_wire_rc.tcl), so the margin is small.
set margin 0.1
set held [dict create]
set chain {}
set rounds {}
proc legalize_new {block masters existing held_name} {
  upvar 1 $held_name held
  # A cell of 1.0 that repair sized up keeps its size only where it still fits at its own place beside the other
  # cells of 1.0 and inside its row; the others take the largest size of the same cell that fits there, else their
  # own, and are held from now on. Without this
  # test, legalization moved such cells, their size and place were restored after it, and the rounds' slack
  # swung by 0.1 ns (trial of this session: -0.050, -0.049, then -0.158 ns).
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set spans [dict create]
  set resized {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco1 timing: repair removed $name, a cell of 1.0"
    }
    lassign [$inst getLocation] x y
    dict lappend spans $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $name]
    if {[$inst getMaster] ne $master} {
      lappend resized $inst
    }
  }
  set unfit 0
  foreach inst $resized {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set x1 [expr {$x + [[$inst getMaster] getWidth]}]
    set fits [dict exists $rows $y]
    if {$fits} {
      lassign [dict get $rows $y] row_x0 row_x1
      set fits [expr {$x >= $row_x0 && $x1 <= $row_x1}]
    }
    if {$fits} {
      foreach span [dict get $spans $y] {
        lassign $span other_x0 other_x1 other
        if {$other ne $name && $other_x0 < $x1 && $other_x1 > $x} {
          set fits 0
          break
        }
      }
    }
    if {!$fits} {
      # the largest size of the same cell that fits, else its own
      set room 0
      if {[dict exists $rows $y]} {
        set room [expr {[lindex [dict get $rows $y] 1] - $x}]
      }
      foreach span [dict get $spans $y] {
        lassign $span other_x0 other_x1 other
        if {$other ne $name && $other_x0 >= $x} {
          set room [expr {min($room, $other_x0 - $x)}]
        }
      }
      set own [dict get $masters $name]
      set best $own
      if {[regexp {^(.*)_[0-9]+$} [$own getName] -> family]} {
        foreach size {2 4 8 16} {
          set other_master [[ord::get_db] findMaster ${family}_$size]
          if {$other_master ne "NULL" && [$other_master getWidth] <= $room
              && [$other_master getWidth] > [$best getWidth] && [$other_master getWidth] < [[$inst getMaster] getWidth]} {
            set best $other_master
          }
        }
      }
      $inst swapMaster $best
      dict set held $name 1
      incr unfit
      dict set spans $y [lmap span [dict get $spans $y] {
        expr {[lindex $span 2] eq $name ? [list $x [expr {$x + [[$inst getMaster] getWidth]}] $name] : $span}
      }]
    }
  }
  # new cells move; every cell of 1.0 is locked, a resized one at its own place
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # a cell of 1.0 that legalization moved all the same gets its own size and place back, and is held too
  set restored $unfit
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco1 timing: repair removed $name, a cell of 1.0"
    }
    if {[$inst getMaster] eq $master} {
      continue
    }
    lassign [dict get $places $name] location orient
    if {[$inst getLocation] ne $location} {
      $inst swapMaster $master
      $inst setOrient $orient
      $inst setLocation {*}$location
      dict set held $name 1
      incr restored
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $restored
}
set restored_total 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  set held_insts [lmap name [dict keys $held] {$block findInst $name}]
  foreach inst $held_insts {
    $inst setDoNotTouch 1
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffer_removal
  # series rebuffer cells that this repair made
  # As at 1.0's placement, setup repair strung up to 21 rebuffer cells in series on a side branch of the
  # candidate fetch (2.4 ns). A new rebuffer cell whose one load is another new one within 50 um is removed;
  # 1.0's stay.
  set round_chain [new_rebuffer_chain $existing]
  if {[llength $round_chain] > 0} {
    remove_buffers {*}$round_chain
    lappend chain {*}$round_chain
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffer_removal -skip_buffering
  }
  repair_design -slew_margin 10 -cap_margin 10
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  set restored [legalize_new $block $masters $existing held]
  incr restored_total $restored
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -placement
  set wns [corner_worst_slack max slow]
  unset_case_analysis [get_ports scan_en]
  lappend rounds [list $round $wns [llength $round_chain] $restored]
  puts [format "eco1 timing: round %d, setup %.3f ns on placement estimates, %d series rebuffer cells removed, %d cells of 1.0 given size and place back" $round $wns [llength $round_chain] $restored]
  if {$wns >= $margin - 0.05} {
    break
  }
}
source flow/memory_inputs.tcl
buffer_memory_inputs
legalize_new $block $masters $existing held
set resized 0
dict for {name master} $masters {
  if {[[$block findInst $name] getMaster] ne $master} {
    incr resized
  }
}
set repair_added 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    incr repair_added
  }
}
check_placement -verbose
global_connect
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set setup_after [corner_worst_slack max slow]
set tns_after [corner_negative_slack max slow]

write_db $build/eco1_place.odb

set report [open $build/eco1_timing.rpt w]
puts $report [format "%-34s %.3f -> %.3f ns" "setup slow, placement estimates" $setup_before $setup_after]
puts $report [format "%-34s %.3f -> %.3f ns" "setup tns slow" $tns_before $tns_after]
puts $report [format "%-34s %d" "reset buffers for new flops" $reset_buffers]
puts $report [format "%-34s %d" "cells added by repair" [expr {$repair_added - $reset_buffers}]]
puts $report [format "%-34s %d" "series rebuffer cells removed" [llength $chain]]
puts $report [format "%-34s %d" "cells of 1.0 resized in place" $resized]
puts $report [format "%-34s %d" "cells of 1.0 given size and place back" $restored_total]
foreach round $rounds {
  puts $report [format "round %d: setup %.3f ns, %d series rebuffer cells removed, %d cells of 1.0 held" {*}$round]
}
puts $report [format "%-34s %d s" "time" [expr {[clock seconds] - $start}]]
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $build/eco1_timing.rpt
puts "eco1 timing: [expr {[clock seconds] - $start}] s"
