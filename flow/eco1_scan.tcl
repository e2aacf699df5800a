set_thread_count 4
set build $::env(BUILD_DIR)
set base $::env(BASE_DIR)
set start [clock seconds]
read_db $build/eco1_cones.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc plain {name} {
  return [string map {\\ ""} $name]
}

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}

proc port {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[plain [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "eco1 scan: no port $name"
}

proc passes {inst} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate)} [[$inst getMaster] getName]]
}

# net that a port's loads join, past any port buffer, as in 1.0's scan stitching
proc port_net {name} {
  set net [[port $name] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

# source of a scan net past buffers and hold delay cells: an input port's name or a flop
proc scan_source {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [plain [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![passes $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# clock port behind a clock pin, past buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [plain [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

set centres [dict create]
proc centre {inst} {
  global centres
  if {![dict exists $centres $inst]} {
    set box [$inst getBBox]
    dict set centres $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [dict get $centres $inst]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# buffers and hold delay cells left without loads
set swept {}
proc sweep {net} {
  global swept
  if {$net eq "NULL" || [loads $net] > 0} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![passes [$driver getInst]]} {
    return
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  lappend swept [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  sweep $input
}

# 1.0's chains, without the flops that the ECO removed
set chain_plan {clk {0 1 2 3 4 5 6} pclk {7}}
set order [dict create clk {} pclk {}]
set old_lengths [dict create]
set chain_list [open $base/scan_chains.txt]
gets $chain_list header
if {$header ne "chain\tdomain\tposition\tinstance"} {
  error "eco1 scan: $base/scan_chains.txt has no header"
}
set listed [dict create]
set dropped {}
while {[gets $chain_list line] >= 0} {
  lassign [split $line \t] chain domain position name
  dict incr old_lengths $chain
  dict set listed [plain $name] 1
  if {![dict exists $instances [plain $name]]} {
    lappend dropped [plain $name]
    continue
  }
  dict lappend order $domain [dict get $instances [plain $name]]
}
close $chain_list

# new scan flops
set new_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]] && ![dict exists $listed [plain [$inst getName]]]} {
    set domain [clock_root [$inst findITerm CLK]]
    if {![dict exists $chain_plan $domain]} {
      error "eco1 scan: new flop [$inst getName] is clocked from '$domain', which has no chain"
    }
    lappend new_flops [list $inst $domain]
  }
}

# place in the serpentine order
# 1.0's order runs in horizontal bands from north to south, west to east and back in turn, with a band height of
# sqrt(3 A / N), here of 1.0's flops at their places. A new flop goes between the two neighbours in its own band
# where it adds the least scan wire.
set bands [dict create]
dict for {domain flops} $order {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set y_top [tcl::mathfunc::max {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {$y_top - [tcl::mathfunc::min {*}$ys] + 1}]
  dict set bands $domain [list $y_top [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $flops])))}]]
}
set inserted {}
foreach entry $new_flops {
  lassign $entry inst domain
  set flops [dict get $order $domain]
  lassign [dict get $bands $domain] y_top band
  set row [expr {($y_top - [lindex [centre $inst] 1]) / $band}]
  set best ""
  for {set index 0} {$index <= [llength $flops]} {incr index} {
    set before [expr {$index > 0 ? [lindex $flops [expr {$index - 1}]] : ""}]
    set after [expr {$index < [llength $flops] ? [lindex $flops $index] : ""}]
    set in_band 0
    foreach neighbour [list $before $after] {
      if {$neighbour ne "" && ($y_top - [lindex [centre $neighbour] 1]) / $band == $row} {
        set in_band 1
      }
    }
    if {!$in_band} {
      continue
    }
    set cost 0
    if {$before ne ""} {
      incr cost [distance $before $inst]
    }
    if {$after ne ""} {
      incr cost [distance $inst $after]
    }
    if {$before ne "" && $after ne ""} {
      incr cost [expr {-[distance $before $after]}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  if {$best eq ""} {
    set best [list 0 [llength $flops]]
  }
  dict set order $domain [linsert $flops [lindex $best 1] $inst]
  lappend inserted [list $inst $domain [lindex $best 1] [ord::dbu_to_microns [lindex $best 0]]]
}

# chain ends in 1.0
# Each chain's first flop takes its scan data from a net behind the scan_in port's hold and port buffers, and the
# scan_out port is driven by a buffer chain from the last flop. The new first flop takes that same net, and the
# buffer nearest the flops takes the new last flop, so that the ports' buffering stays. A buffer that also drives
# functional loads is not part of that chain.
set chain_inputs [dict create]
foreach inst [concat {*}[dict values $order]] {
  set net [[$inst findITerm SCD] getNet]
  set source [scan_source $net]
  if {[regexp {^scan_in\[([0-9]+)\]$} $source -> chain]} {
    dict set chain_inputs $chain $net
  }
}
set chain_outputs [dict create]
foreach chain [concat {*}[dict values $chain_plan]] {
  set net [[port "scan_out\[$chain\]"] getNet]
  set pin ""
  while {[set driver [$net getFirstOutput]] ne "NULL" && [passes [$driver getInst]] && [loads $net] == 1} {
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
  if {$pin eq "" || ![dict exists $chain_inputs $chain]} {
    error "eco1 scan: chain $chain has no scan_in net or no scan_out buffer"
  }
  dict set chain_outputs $chain $pin
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_Q"]
  }
  return [$q getNet]
}

# balanced cuts and stitching
# Only scan connections that differ from the new order are changed.
set rewired 0
set new_lengths [dict create]
set positions [dict create]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "chain\tdomain\tposition\tinstance"
set stale {}
dict for {domain chains} $chain_plan {
  set flops [dict get $order $domain]
  set count [llength $flops]
  set chain_count [llength $chains]
  set first 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set end [expr {($index + 1) * $count / $chain_count}]
    set members [lrange $flops $first [expr {$end - 1}]]
    set first $end
    dict set new_lengths $chain [llength $members]
    set previous ""
    set position 0
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      set old [$scan_data getNet]
      if {$previous eq ""} {
        set wanted [dict get $chain_inputs $chain]
        set keep [expr {$old eq $wanted}]
      } else {
        set wanted [q_net $previous]
        set keep [expr {[scan_source $old] eq $previous}]
      }
      if {!$keep} {
        if {$old ne "NULL"} {
          $scan_data disconnect
          lappend stale $old
        }
        $scan_data connect $wanted
        incr rewired
      }
      dict set positions $inst [list $chain $position]
      puts $chain_file "$chain\t$domain\t$position\t[$inst getName]"
      set previous $inst
      incr position
    }
    set output [dict get $chain_outputs $chain]
    if {[scan_source [$output getNet]] ne $previous} {
      lappend stale [$output getNet]
      $output disconnect
      $output connect [q_net $previous]
      incr rewired
    }
  }
}
close $chain_file
foreach net $stale {
  sweep $net
}

# scan enable of new flops: the nearest scan flop's enable net with room under the fanout limit
set is_new [dict create]
foreach entry $inserted {
  dict set is_new [lindex $entry 0] 1
}
set enable_nets [dict create]
foreach flop [concat {*}[dict values $order]] {
  if {![dict exists $is_new $flop] && [[$flop findITerm SCE] getNet] ne "NULL"} {
    dict lappend enable_nets [[$flop findITerm SCE] getNet] $flop
  }
}
foreach entry $inserted {
  set inst [lindex $entry 0]
  set best ""
  dict for {net members} $enable_nets {
    set nearest [tcl::mathfunc::min {*}[lmap flop $members {distance $flop $inst}]]
    set score [list [expr {[loads $net] >= 8}] $nearest]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best [list {*}$score $net]
    }
  }
  set scan_enable [$inst findITerm SCE]
  if {[$scan_enable getNet] ne "NULL"} {
    $scan_enable disconnect
  }
  $scan_enable connect [lindex $best 2]
}
write_db $build/eco1_scan.odb
set names [open $build/eco1_scan_cells_removed.txt w]
foreach cell $swept {
  puts $names [plain [lindex $cell 0]]
}
close $names

# report
set report [open $build/eco1_scan.rpt w]
puts $report [format "%-34s %d" "new flops in chains" [llength $inserted]]
puts $report [format "%-34s %d" "removed flops dropped" [llength $dropped]]
puts $report [format "%-34s %d" "scan connections changed" $rewired]
puts $report [format "%-34s %d" "cells added" 0]
puts $report [format "%-34s %d" "cells removed" [llength $swept]]
puts $report [format "%-34s %d" "cells resized" 0]
puts $report [format "%-34s %d s" "time" [expr {[clock seconds] - $start}]]
puts $report "\nchain lengths, 1.0 and after the ECO"
foreach chain [lsort -integer [dict keys $new_lengths]] {
  puts $report [format "  chain %d  %4d  %4d" $chain [dict get $old_lengths $chain] [dict get $new_lengths $chain]]
}
puts $report "\nnew flops"
foreach entry $inserted {
  lassign $entry inst domain index cost
  lassign [dict get $positions $inst] chain position
  set enable [[$inst findITerm SCE] getNet]
  puts $report [format "  %-50s %s chain %d position %d, %.1f um more scan wire, enable %s" [plain [$inst getName]] \
    $domain $chain $position $cost [$enable getName]]
}
puts $report "\nremoved flops: [join $dropped {, }]"
puts $report "cells removed: [join [lmap cell $swept {join $cell { }}] {, }]"
close $report
puts "eco1 scan: [llength $inserted] new flops, $rewired scan connections changed, [expr {[clock seconds] - $start}] s"
