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
set setup_before [sta::worst_slack -max -scene slow]
set tns_before [sta::total_negative_slack -max -scene slow]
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

# electrical rules, then setup
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal

# series rebuffer cells that this repair made
# As at 1.0's placement, setup repair strung up to 21 rebuffer cells in series on a side branch of the candidate
# fetch (2.4 ns). A new rebuffer cell whose one load is another new one within 50 um is removed; 1.0's stay.
proc new_rebuffer_chain {existing} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || [dict exists $existing [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    set next [[lindex $loads 0] getInst]
    lassign [$inst getLocation] x y
    lassign [$next getLocation] next_x next_y
    if {[string match rebuffer* [$next getName]] && ![dict exists $existing [$next getName]]
        && [ord::dbu_to_microns [expr {abs($x - $next_x) + abs($y - $next_y)}]] < 50.0} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set chain [new_rebuffer_chain $existing]
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_design -slew_margin 10 -cap_margin 10
source flow/memory_inputs.tcl
buffer_memory_inputs

# legalize the new cells, those that repair added and those that it resized
# A cell of 1.0 that repair sized up keeps its new size where it still fits. One that legalization had to move
# gets its own size and place back, and new cells make room for it.
set locked {}
set repair_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    incr repair_added
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [$inst getMaster] eq [dict get $masters $name]} {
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
set restored 0
set resized 0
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
    incr restored
  } else {
    incr resized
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
check_placement -verbose
global_connect
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set setup_after [sta::worst_slack -max -scene slow]
set tns_after [sta::total_negative_slack -max -scene slow]

write_db $build/eco1_place.odb

set report [open $build/eco1_timing.rpt w]
puts $report [format "%-34s %.3f -> %.3f ns" "setup slow, placement estimates" $setup_before $setup_after]
puts $report [format "%-34s %.3f -> %.3f ns" "setup tns slow" $tns_before $tns_after]
puts $report [format "%-34s %d" "reset buffers for new flops" $reset_buffers]
puts $report [format "%-34s %d" "cells added by repair" [expr {$repair_added - $reset_buffers}]]
puts $report [format "%-34s %d" "series rebuffer cells removed" [llength $chain]]
puts $report [format "%-34s %d" "cells of 1.0 resized in place" $resized]
puts $report [format "%-34s %d" "cells of 1.0 given size and place back" $restored]
puts $report [format "%-34s %d s" "time" [expr {[clock seconds] - $start}]]
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $build/eco1_timing.rpt
puts "eco1 timing: [expr {[clock seconds] - $start}] s"
