set_thread_count 4
set build $::env(BUILD_DIR)
set start [clock seconds]
source $build/eco1_cones_plan.tcl
read_db $build/eco1_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Each new flop joins the nearest leaf net of its own clock that has fewer than 8 loads, the kit's fanout limit,
# within 60 um, the reach that the tree stage gives memory clock pins.
set fanout_limit 8
set reach 60.0

proc plain {name} {
  return [string map {\\ ""} $name]
}

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc microns_between {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# nets of one clock's tree below its source net, through buffers and inverters, not through other clock gates
proc tree_nets {source} {
  set found {}
  set queue [list $source]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![is_buffer [$iterm getInst]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc drives {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc driver_xy {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [xy $driver]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc nearest_pin {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set distance [microns_between $point [xy $iterm]]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# new flops by their clock source
set sources [dict create]
foreach {name master clock pins} $plan_registers {
  set flop [dict get $instances $name]
  set pin [$flop findITerm CLK]
  set source [$pin getNet]
  lassign $clock kind source_name
  if {$kind eq "gate"} {
    set expected [[[dict get $instances $source_name] findITerm GCLK] getNet]
  } else {
    set expected [[$block findBTerm $source_name] getNet]
  }
  if {$source eq "NULL" || $source ne $expected} {
    error "eco1 clock: $name is not clocked from its $kind $source_name"
  }
  dict lappend sources $source [list $name $pin [xy $pin]]
}

# Tree levels from the sinks: a leaf net (level 0) drives flops, a branch net (level 1) leaf buffers, a parent net
# (level 2) branch buffers, and so on up to the clock's source.
set levels [dict create]
proc level_of {net} {
  global levels
  if {[dict exists $levels $net]} {
    return [dict get $levels $net]
  }
  set level -1
  if {[drives $net {^sg13g2_s?df}]} {
    set level 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$level == -1 && [$iterm getIoType] eq "INPUT" && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      set child [[$inst findITerm X] getNet]
      if {$child ne "NULL" && [level_of $child] >= 0} {
        set level [expr {[level_of $child] + 1}]
      }
    }
  }
  dict set levels $net $level
  return $level
}

# groups of up to a number of entries within a diameter of the westmost one left, by a point at an index
proc nearest_groups {entries index size diameter} {
  set groups {}
  while {[llength $entries] > 0} {
    set seed [lindex $entries 0]
    set near {}
    foreach entry $entries {
      lappend near [list [microns_between [lindex $seed $index] [lindex $entry $index]] $entry]
    }
    set group {}
    foreach item [lsort -real -index 0 $near] {
      if {[llength $group] < $size && [lindex $item 0] <= $diameter} {
        lappend group [lindex $item 1]
      }
    }
    set entries [lmap entry $entries {
      if {$entry in $group} continue
      set entry
    }]
    lappend groups $group
  }
  return $groups
}

proc group_centre {group index} {
  set x 0
  set y 0
  foreach entry $group {
    incr x [lindex $entry $index 0]
    incr y [lindex $entry $index 1]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# most used master among the drivers of one level's nets
proc level_master {nets level} {
  set counts [dict create]
  foreach net $nets {
    if {[level_of $net] == $level && [$net getFirstOutput] ne "NULL"} {
      dict incr counts [[[[$net getFirstOutput] getInst] getMaster] getName]
    }
  }
  set best ""
  dict for {master count} $counts {
    if {$best eq "" || $count > [lindex $best 1]} {
      set best [list $master $count]
    }
  }
  return [lindex $best 0]
}

# a new buffer at a point, driving the given input pins
proc new_buffer {master point loads level} {
  global block db added buffers
  set index [llength $buffers]
  set buffer [odb::dbInst_create $block [$db findMaster $master] "eco1_clkbuf_$index"]
  set output [odb::dbNet_create $block "eco1_clknet_$index"]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  foreach pin $loads {
    $pin connect $output
  }
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  lappend buffers [list $buffer $level [llength $loads]]
  return $buffer
}

# pin of a net nearest to a point, with its distance
proc nearest_pin_of {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set distance [microns_between $point [xy $iterm]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [xy $iterm]]
    }
  }
  return $best
}

# The other new flops get a tree of their own below 1.0's, so that no net of 1.0 that drives leaf or branch
# buffers takes a new load. In record 026, leaf buffers hung on 1.0's branch nets put those nets' registers 0.15 to
# 0.23 ns late at the slow corner on sign-off's parasitics, and four branch buffers on one parent net 0.04 ns late.
# New leaf, branch and parent buffers are stacked over the new flops instead, each level clustered about as 1.0's
# tree is (on placement estimates, 7 flops over 77 um, 7 leaf buffers over 256 um, 4 branch buffers over 340 um),
# and each new parent buffer goes beside the nearest pin of a net of 1.0 that drives parent buffers. New flops so
# have as many buffer levels as their neighbours (record 027).
# Leaf clusters span 70 um, not the tree stage's 50 um, since at 50 um the new leaves held 4.4 flops on average and
# took 60 leaf and 16 branch buffers, at 70 um 5.8 flops and 45 leaf buffers with the same spread (record 027).
set attach_level 3
set cluster_size {0 8 1 7 2 4}
set cluster_diameter {0 70.0 1 130.0 2 300.0}
# A net that has taken a new parent buffer counts as 150 um farther for the next one, so that the two nets of
# 1.0 nearest the new flops take two each rather than send new parent nets 400 um east to the next ones.
set load_distance 150.0

set joined {}
set buffers {}
set attached {}
set added {}
set extra_loads [dict create]
dict for {source flops} $sources {
  set nets [tree_nets $source]
  foreach entry $flops {
    [lindex $entry 1] disconnect
  }

  # existing leaves with room, nearest pairs first
  set pairs {}
  foreach net $nets {
    if {![drives $net {^sg13g2_s?df}] || [loads $net] >= $fanout_limit} {
      continue
    }
    foreach entry $flops {
      set distance [microns_between [lindex $entry 2] [driver_xy $net]]
      if {$distance <= $reach} {
        lappend pairs [list $distance $net $entry]
      }
    }
  }
  set placed [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance net entry
    lassign $entry name pin
    if {[dict exists $placed $name] || [loads $net] >= $fanout_limit} {
      continue
    }
    lappend joined [list $name [$net getName] [loads $net] $distance]
    $pin connect $net
    dict set placed $name 1
  }

  set items {}
  foreach entry $flops {
    if {![dict exists $placed [lindex $entry 0]]} {
      lappend items [list [lindex $entry 2] [lindex $entry 1]]
    }
  }
  if {[llength $items] == 0} {
    continue
  }

  # a small tree takes the new buffers on its top level
  set top 0
  foreach net $nets {
    set top [expr {max($top, [level_of $net])}]
  }
  set attach [expr {min($attach_level, $top)}]

  # new levels from the leaves up
  for {set level 0} {$level < $attach} {incr level} {
    set master [level_master $nets $level]
    set next {}
    foreach cluster [nearest_groups [lsort -integer -index {0 0} $items] 0 [dict get $cluster_size $level] \
        [dict get $cluster_diameter $level]] {
      set centre [group_centre $cluster 0]
      set buffer [new_buffer $master $centre [lmap item $cluster {lindex $item 1}] $level]
      lappend next [list $centre [$buffer findITerm A]]
    }
    set items $next
  }

  # the top new buffers on 1.0's nets of the attach level
  foreach item $items {
    lassign $item centre pin
    set best ""
    foreach net $nets {
      if {[level_of $net] != $attach} {
        continue
      }
      set extra [expr {[dict exists $extra_loads $net] ? [dict get $extra_loads $net] : 0}]
      lassign [nearest_pin_of $net $centre] distance point
      set cost [expr {$distance + $load_distance * $extra}]
      if {$best eq "" || $cost < [lindex $best 4]} {
        set best [list $extra $distance $net $point $cost]
      }
    }
    if {$best eq ""} {
      error "eco1 clock: no net of level $attach in the tree of [$source getName]"
    }
    lassign $best extra distance net point cost
    dict incr extra_loads $net
    $pin connect $net
    set buffer [$pin getInst]
    if {$attach > 1} {
      $buffer setLocation {*}$point
    }
    lappend attached [list [$buffer getName] [$net getName] $attach [format %.1f $distance]]
  }
}

# legalize the new leaf buffers only
set intended [dict create]
foreach inst $added {
  dict set intended $inst [$inst getLocation]
}
if {[llength $added] > 0} {
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set moves {}
foreach inst $added {
  lassign [dict get $intended $inst] x y
  lassign [$inst getLocation] new_x new_y
  lappend moves [list [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]] [$inst getName]]
}
set moves [lsort -real -decreasing -index 0 $moves]
write_db $build/eco1_clock.odb
set names [open $build/eco1_clock_cells_added.txt w]
foreach inst $added {
  puts $names [$inst getName]
}
close $names
write_verilog $build/eco1_clock.v

# report
set report [open $build/eco1_clock.rpt w]
puts $report [format "%-34s %d" "new flops on leaves" [llength $joined]]
foreach level {0 1 2} name {leaf branch parent} {
  puts $report [format "%-34s %d" "$name buffers added" [llength [lsearch -all -index 1 $buffers $level]]]
}
puts $report [format "%-34s %d" "cells added" [llength $added]]
puts $report [format "%-34s %d" "cells removed" 0]
puts $report [format "%-34s %d" "cells resized" 0]
puts $report [format "%-34s %d s" "time" [expr {[clock seconds] - $start}]]
puts $report [format "%-34s %s" "largest legalization moves (um)" [join [lrange $moves 0 4] ", "]]
puts $report "\nleaf nets used (loads before, um from the leaf's driver)"
foreach entry $joined {
  puts $report [format "  %-50s %-30s %d  %.1f" [lindex $entry 0] [plain [lindex $entry 1]] [lindex $entry 2] [lindex $entry 3]]
}
puts $report "\nbuffers added (cell, master, level, loads)"
foreach entry $buffers {
  lassign $entry buffer level loads
  puts $report "  [$buffer getName]  [[$buffer getMaster] getName]  $level  $loads"
}
puts $report "\nnets of 1.0 that new buffers joined (cell, net, level, um from the net's nearest pin)"
foreach entry $attached {
  puts $report "  [join [lmap value $entry {plain $value}] {  }]"
}
close $report
puts "eco1 clock: [llength $joined] flops on leaves, [llength $added] buffers, [expr {[clock seconds] - $start}] s"
