set_thread_count 4
set build $::env(BUILD_DIR)
set start [clock seconds]
source $build/eco1_cones_plan.tcl
read_db $build/eco1_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Each new flop joins the nearest leaf net of its own clock that has fewer than 8 loads, the kit's fanout limit,
# within 60 um, the reach that the tree stage gives memory clock pins. The others are clustered as the tree stage
# clusters sinks, up to 8 within 50 um, and each cluster gets a leaf buffer at its centre, a copy of a leaf buffer
# of the nearest branch net with room within 100 um. Where no branch within 100 um has room, a branch buffer (its
# size below) on the nearest parent net with room takes up to 6 such clusters within 150 um and stands at their
# centre, so that new flops have as many buffer levels as the others. Six and not eight, since a branch
# buffer with eight leaf buffers spread over 200 um put its registers 0.1 ns behind their neighbours at the slow
# corner (placement estimate).
set fanout_limit 8
set reach 60.0
set cluster_diameter 50.0
set branch_reach 100.0
set branch_share 6
set branch_diameter 150.0
# A new branch buffer is an sg13g2_buf_8, not a copy of the parent's own branch buffers (sg13g2_buf_16): four
# such copies on one parent net of 1.0 put its 380 registers 0.09 ns late, and the register spread at the slow
# corner rose from 0.087 to 0.165 ns on placement estimates (1.0's tree against this stage's output); with
# sg13g2_buf_8, whose input loads the parent about half as much, it rose to 0.141 ns. Smaller ones made the new
# registers late (sg13g2_buf_4: 0.255 ns).
set branch_master sg13g2_buf_8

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

# Tree levels from the sinks: a leaf net drives flops, a branch net a leaf net's buffer, a parent net a branch
# net's buffer. nearest_with_room gives the net of that level, with fewer than 8 loads unless any, nearest to a
# point by its nearest pin, with one of the buffers it drives.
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

proc nearest_with_room {nets point level {any 0}} {
  global fanout_limit
  set best ""
  foreach net $nets {
    if {[level_of $net] != $level || (!$any && [loads $net] >= $fanout_limit)} {
      continue
    }
    set child_buffer ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
        set child_buffer $inst
      }
    }
    set distance [nearest_pin $net $point]
    if {$child_buffer ne "" && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $net $child_buffer]
    }
  }
  return $best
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

# a leaf buffer at a group's centre on a branch net
proc leaf_buffer {net master centre group distance} {
  global block added buffers joined
  set index [llength $buffers]
  set buffer [odb::dbInst_create $block $master "eco1_clkbuf_$index"]
  set output [odb::dbNet_create $block "eco1_clknet_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$centre
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  foreach entry $group {
    [lindex $entry 1] connect $output
    lappend joined [list [lindex $entry 0] [$output getName] 0 [microns_between $centre [lindex $entry 2]]]
  }
  lappend buffers [list [$buffer getName] [$master getName] [$net getName] $distance [llength $group]]
}

set joined {}
set buffers {}
set branches {}
set added {}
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

  # the rest in groups of up to 8 within the tree stage's cluster diameter
  set rest [lsort -integer -index {2 0} [lmap entry $flops {
    if {[dict exists $placed [lindex $entry 0]]} continue
    set entry
  }]]
  set groups [nearest_groups $rest 2 $fanout_limit $cluster_diameter]

  # leaf buffers on branches with room within reach
  set orphans {}
  foreach group $groups {
    set centre [group_centre $group 2]
    set branch [nearest_with_room $nets $centre 1]
    if {$branch eq "" || [lindex $branch 0] > $branch_reach} {
      lappend orphans [list $centre $group]
      continue
    }
    lassign $branch distance net leaf_buffer
    leaf_buffer $net [$leaf_buffer getMaster] $centre $group $distance
  }

  # new branches, each at the centre of up to 6 nearby groups on the nearest parent net with room
  if {[llength $orphans] == 0} {
    continue
  }
  set leaf_master [[lindex [nearest_with_room $nets [lindex $orphans 0 0] 1 1] 2] getMaster]
  foreach cluster [nearest_groups [lsort -integer -index {0 0} $orphans] 0 $branch_share $branch_diameter] {
    set centre [group_centre $cluster 0]
    set parent [nearest_with_room $nets $centre 2]
    if {$parent eq ""} {
      error "eco1 clock: no parent net of [$source getName] has room for a branch at $centre"
    }
    lassign $parent distance parent_net branch_buffer
    set index [llength $branches]
    set buffer [odb::dbInst_create $block [$db findMaster $branch_master] "eco1_clkbranch_$index"]
    set output [odb::dbNet_create $block "eco1_clkbranchnet_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    lappend branches [list [$buffer getName] [[$buffer getMaster] getName] [$parent_net getName] $distance [llength $cluster]]
    foreach orphan $cluster {
      lassign $orphan group_centre group
      leaf_buffer $output $leaf_master $group_centre $group [microns_between $centre $group_centre]
    }
  }
}

# each new branch buffer at the centre of its leaf buffers
foreach entry $branches {
  set buffer [$block findInst [lindex $entry 0]]
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
  }
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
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
puts $report [format "%-34s %d" "leaf buffers added" [llength $buffers]]
puts $report [format "%-34s %d" "branch buffers added" [llength $branches]]
puts $report [format "%-34s %d" "cells added" [llength $added]]
puts $report [format "%-34s %d" "cells removed" 0]
puts $report [format "%-34s %d" "cells resized" 0]
puts $report [format "%-34s %d s" "time" [expr {[clock seconds] - $start}]]
puts $report [format "%-34s %s" "largest legalization moves (um)" [join [lrange $moves 0 4] ", "]]
puts $report "\nleaf nets used (loads before, um from the leaf's driver)"
foreach entry $joined {
  puts $report [format "  %-50s %-30s %d  %.1f" [lindex $entry 0] [plain [lindex $entry 1]] [lindex $entry 2] [lindex $entry 3]]
}
puts $report "\nleaf buffers added (cell, branch net, um from the branch's nearest pin, flops)"
foreach entry $buffers {
  puts $report "  [join [lmap value $entry {plain $value}] {  }]"
}
puts $report "\nbranch buffers added (cell, parent net, um from the parent's nearest pin, leaf buffers)"
foreach entry $branches {
  puts $report "  [join [lmap value $entry {plain $value}] {  }]"
}
close $report
puts "eco1 clock: [llength $joined] flops on leaves, [llength $added] leaf buffers, [expr {[clock seconds] - $start}] s"
