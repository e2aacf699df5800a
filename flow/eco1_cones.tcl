set_thread_count 4
set build $::env(BUILD_DIR)
set base $::env(BASE_DIR)
set synth $::env(SRC_SYNTH)
set start [clock seconds]
file mkdir $build

# changed endpoints and their new cones, from the two synthesized netlists
exec python3 flow/eco1_cones.py --base $base/synth.v --patched $synth --plan $build/eco1_cones_plan.tcl \
  --report $build/eco1_endpoints.txt >@ stdout 2>@ stderr
source $build/eco1_cones_plan.tcl

# 1.0's routed database without fill
# Fill cells take every free site, and the new cells need them. The finish stage fills again.
source flow/corners.tcl
read_db $base/final.odb
source flow/eco1_wire_rc.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set fill_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
remove_fillers
puts "eco1 cones: $fill_before fill cells removed"

# objects by name: registers, clock gates, macros and ports
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [plain [$bterm getName]] $bterm
}
set renamed [dict create {*}$plan_renamed]

proc register {name} {
  global instances renamed
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  if {![dict exists $instances $name]} {
    error "eco1 cones: no instance $name in the database"
  }
  return [dict get $instances $name]
}

proc port {name} {
  global ports
  if {![dict exists $ports $name]} {
    error "eco1 cones: no port $name in the database"
  }
  return [dict get $ports $name]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc port_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# an endpoint as a database pin: an instance pin, or an output port
# An output port that 1.0's port buffer drives keeps the buffer, and its cone ends at the buffer's input, since
# sign-off wants a buffer between every port and its logic.
proc endpoint_pin {point} {
  lassign $point kind name pin
  if {$kind eq "port"} {
    set bterm [port $pin]
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
      set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
      }]
      if {[llength $drivers] == 1} {
        set buffer [[lindex $drivers 0] getInst]
        if {[regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
          return [$buffer findITerm A]
        }
      }
    }
    return $bterm
  }
  set iterm [[register $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1 cones: $name has no pin $pin"
  }
  return $iterm
}

proc endpoint_xy {pin} {
  if {[string match *dbBTerm* $pin]} {
    return [port_xy $pin]
  }
  return [pin_xy $pin]
}

proc signal_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return $loads
}

# centre of the changed endpoints
set x_sum 0
set y_sum 0
foreach {point net_name} $plan_endpoints {
  lassign [endpoint_xy [endpoint_pin $point]] x y
  incr x_sum $x
  incr y_sum $y
}
set endpoint_count [expr {max(1, [llength $plan_endpoints] / 2)}]
set centre [list [expr {$x_sum / $endpoint_count}] [expr {$y_sum / $endpoint_count}]]

# the error counter's region
# Bounding box of the error counter's registers, apart from the reversal store, which stands in the east.
set region {}
foreach inst [$block getInsts] {
  if {[string match u_errors.* [$inst getName]] && ![string match u_errors.u_reversal.* [$inst getName]]
      && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    if {$region eq ""} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] \
        [expr {max($y1, [$box yMax])}]]
    }
  }
}
puts "eco1 cones: error counter region [lmap value $region {ord::dbu_to_microns $value}] um"

# leaves of the new cones on database nets
# A leaf that equals an unchanged endpoint's input takes that endpoint's net, the one with fewest loads, then
# nearest to the changed endpoints.
set nets [dict create]
set new_nets {}
set added {}
set is_added [dict create]
proc new_net {name} {
  global block nets new_nets
  set net [odb::dbNet_create $block $name]
  dict set nets $name $net
  lappend new_nets $net
  return $net
}

proc new_cell {master_name name} {
  global block db added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1 cones: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  dict set ::is_added $inst 1
  return $inst
}

set new_register_names [lmap {name master clock pins} $plan_registers {set name}]
set shared [dict create]
set ties 0
foreach {net_name leaf} $plan_leaves {
  set rest [lassign $leaf kind]
  switch $kind {
    register - gate - macro {
      lassign $rest name pin
      if {$name in $new_register_names} {
        continue
      }
      set iterm [[register $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_[[$iterm getInst] getName]_$pin"]
        $iterm connect $net
      }
    }
    port {
      # An input port reaches logic through 1.0's port buffer, and a new cone takes the buffer's output, since
      # sign-off wants a buffer between every port and its logic.
      set net [[port [lindex $rest 0]] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[lindex $loads 0] getMaster] getName]]} {
        set net [[[lindex $loads 0] findITerm X] getNet]
      }
    }
    tie {
      set tie [new_cell [expr {[lindex $rest 0] ? "sg13g2_tiehi" : "sg13g2_tielo"}] "eco1_tie_$ties"]
      incr ties
      set net [new_net $net_name]
      [$tie findITerm [expr {[lindex $rest 0] ? "L_HI" : "L_LO"}]] connect $net
    }
    endpoint {
      set best ""
      set candidates [dict create]
      foreach point [lindex $rest 0] {
        set pin [endpoint_pin $point]
        set candidate [$pin getNet]
        if {$candidate eq "NULL"} {
          continue
        }
        lassign [endpoint_xy $pin] x y
        if {![dict exists $candidates $candidate]} {
          dict set candidates $candidate [list $x $y]
        }
        set score [list [expr {min([signal_loads $candidate], 8)}] \
          [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]]
        if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
            ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
          set best [list {*}$score $candidate]
        }
      }
      if {$best eq ""} {
        error "eco1 cones: no database net for $net_name"
      }
      set net [lindex $best 2]
      dict set shared $net_name $candidates
    }
    default {
      error "eco1 cones: leaf $net_name of unknown kind $kind"
    }
  }
  dict set nets $net_name $net
}

proc plan_net {name} {
  global nets
  if {![dict exists $nets $name]} {
    return [new_net $name]
  }
  return [dict get $nets $name]
}

# old cones' roots
set old_nets {}
set endpoint_groups [dict create]
foreach {point net_name} $plan_endpoints {
  set pin [endpoint_pin $point]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    $pin disconnect
  }
  lassign $point kind name pin_name
  dict incr endpoint_groups "$kind [regsub -all {\[[0-9]+\]} [regsub {\[[0-9]+\]_reg$} [expr {$name eq "" ? $pin_name : $name}] {}] {}]"
}

# removed registers
set removed {}
foreach name $plan_removed {
  set inst [register $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {CLOCK POWER GROUND}} {
      lappend old_nets [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# new cones
foreach {name master pins} $plan_cells {
  set inst [new_cell $master "eco1_[llength $added]"]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [plan_net $net_name]
  }
}

# new registers, scan flops as 1.0's scan swap makes them
# The clock pin goes on its gate's output or on the clock port's net. The clock stage moves it onto a leaf.
foreach {name master clock pins} $plan_registers {
  if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $master -> plain_base]} {
    error "eco1 cones: new register $name is a $master, which has no scan twin"
  }
  set inst [new_cell sg13g2_s$plain_base [db_name $name]]
  dict set instances $name $inst
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [plan_net $net_name]
  }
  lassign $clock kind source
  switch $kind {
    gate {
      set clock_net [[[register $source] findITerm GCLK] getNet]
    }
    port {
      set clock_net [[port $source] getNet]
    }
    default {
      error "eco1 cones: new register $name has no clock gate or clock port ($clock)"
    }
  }
  [$inst findITerm CLK] connect $clock_net
}

# new cones on the endpoints
foreach {point net_name} $plan_endpoints {
  set pin [endpoint_pin $point]
  $pin connect [plan_net $net_name]
}

# dead gates
# Gates, ties, repair and hold buffers whose outputs drive nothing, back from the old cones' roots. Antenna diodes
# on a dead net go with it. Registers, clock gates, macros and clock nets stay.
set swept {}
set destroyed [dict create]
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $destroyed $net] || [$net getSigType] in {CLOCK POWER GROUND} || [signal_loads $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [regexp {^sg13g2_s?(df|dl[hl]|lgcp)|lgcp} [[$driver getMaster] getName]]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [signal_loads [$iterm getNet]] > 0} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
      foreach load [$output getITerms] {
        if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lappend swept [list [[$load getInst] getName] sg13g2_antennanp]
          odb::dbInst_destroy [$load getInst]
        }
      }
    }
  }
  lappend swept [list [$driver getName] [[$driver getMaster] getName]]
  set outputs [lmap iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict set destroyed $output 1
    odb::dbNet_destroy $output
  }
  lappend queue {*}$inputs
}
puts "eco1 cones: [llength $added] cells added, [llength $swept] dead cells and [llength $removed] registers removed"

# placement
# Each new cell starts at the mean of the pins it connects, new cells' places updated in turn, and is held in the
# error counter's region. Global placement then spreads the new cells alone, every other cell locked, and each is
# put back into the region before legalization, which also moves only new cells. On the first patch, legalizing
# the mean places directly moved the new cells 112 um on average and lengthened the block's wire by 37%; spread
# first, they moved 3 um on average and the wire grew by 1% in legalization.
set anchors [dict create]
set neighbours [dict create]
foreach inst $added {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      } elseif {[dict exists $is_added $other_inst]} {
        lappend moving $other_inst
      } else {
        lappend fixed [pin_xy $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend fixed [port_xy $bterm]
    }
  }
  dict set anchors $inst $fixed
  dict set neighbours $inst $moving
}
set places [dict create]
foreach inst $added {
  dict set places $inst $centre
}
lassign $region region_x0 region_y0 region_x1 region_y1
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set points [concat [dict get $anchors $inst] [lmap other [dict get $neighbours $inst] {dict get $places $other}]]
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {min(max($x / [llength $points], $region_x0), $region_x1)}]
    set y [expr {min(max($y / [llength $points], $region_y0), $region_y1)}]
    dict set places $inst [list $x $y]
  }
}
foreach inst $added {
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_added $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -density 0.8
foreach inst $added {
  set box [$inst getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $region_x0), $region_x1)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $region_y0), $region_y1)}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  dict set places $inst [list $x $y]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# loads of a leaf shared by many unchanged endpoints, such as a reset, spread over those endpoints' nets
# Each new input takes the nearest such net with fewer than 8 loads, else the nearest. On one net, the reset of
# the first patch's 292 new flops arrived 14 ns late at the slow corner.
set spread 0
dict for {net_name candidates} $shared {
  set net [dict get $nets $net_name]
  foreach iterm [$net getITerms] {
    if {![dict exists $is_added [$iterm getInst]] || ![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_xy $iterm] x y
    set best ""
    dict for {other place} $candidates {
      lassign $place candidate_x candidate_y
      set score [list [expr {[signal_loads $other] >= 8}] [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best [list {*}$score $other]
      }
    }
    if {[lindex $best 2] ne $net} {
      $iterm disconnect
      $iterm connect [lindex $best 2]
      incr spread
    }
  }
}
puts "eco1 cones: $spread inputs moved to other nets of their shared leaf"

# electrical repair of the nets with a new pin
# Synthesis leaves nets of up to 190 loads, which 1.0's flow buffered in placement; unbuffered, the first patch's
# new cones read 12 ns late at the slow corner. Every other net, and every old cell that no such net loads, is
# kept as it is. New buffers take eco1_ names and are legalized like the new cells.
set kept_nets {}
set loaded [dict create]
foreach net [$block getNets] {
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $is_added [$iterm getInst]]} {
      set touched 1
      break
    }
  }
  if {!$touched || [$net getSigType] in {CLOCK POWER GROUND}} {
    lappend kept_nets $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set loaded [$iterm getInst] [[$iterm getInst] getMaster]
    }
  }
}
set kept_cells {}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before $inst 1
  if {![dict exists $is_added $inst] && ![dict exists $loaded $inst]} {
    lappend kept_cells $inst
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before $net 1
}
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
set_dont_use [get_lib_cells {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_dfrbp_2}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set repair_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before $inst]} {
    $inst rename "eco1_buffer_[llength $repair_buffers]"
    lappend repair_buffers $inst
    lappend added $inst
    dict set is_added $inst 1
  }
}
set repair_nets 0
foreach net [$block getNets] {
  if {![dict exists $nets_before $net]} {
    $net rename "eco1_buffer_net_$repair_nets"
    incr repair_nets
  }
}
set resized {}
dict for {inst master} $loaded {
  if {![dict exists $is_added $inst] && [$inst getMaster] ne $master} {
    lappend resized [list [$inst getName] [$master getName] [[$inst getMaster] getName]]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_added $inst] && [lsearch -exact -index 0 $resized [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco1 cones: [llength $repair_buffers] buffers added and [llength $resized] old cells resized by electrical repair"

set displacement 0.0
set outside 0
foreach inst $added {
  lassign [$inst getLocation] x y
  if {$x < $region_x0 || $x > $region_x1 || $y < $region_y0 || $y > $region_y1} {
    incr outside
  }
  if {![dict exists $places $inst]} {
    continue
  }
  lassign [dict get $places $inst] x y
  set box [$inst getBBox]
  set moved [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - int($x)) + abs(([$box yMin] + [$box yMax]) / 2 - int($y))}]]
  set displacement [expr {max($displacement, $moved)}]
}

# nets over the kit's fanout limit that the ECO made
set over_limit {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [signal_loads $net] > 8} {
    foreach iterm [$net getITerms] {
      if {[dict exists $is_added [$iterm getInst]]} {
        lappend over_limit "[$net getName] [signal_loads $net]"
        break
      }
    }
  }
}

write_db $build/eco1_cones.odb

# names for the frozen check's exceptions, one a line
set names [open $build/eco1_cells_removed.txt w]
foreach cell [concat $swept $removed] {
  puts $names [plain [lindex $cell 0]]
}
close $names
set names [open $build/eco1_cells_added.txt w]
foreach inst $added {
  puts $names [plain [$inst getName]]
}
close $names

# report
proc count_by_master {cells} {
  set counts [dict create]
  foreach cell $cells {
    dict incr counts [lindex $cell 1]
  }
  return [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {list $master $count}] ", "]
}
set report [open $build/eco1_cones.rpt w]
puts $report "eco1 cones: 1.0's final.odb with [expr {$fill_before}] fill cells removed, cones from $synth"
puts $report [format "%-34s %d" "changed endpoints" [expr {[llength $plan_endpoints] / 2}]]
puts $report [format "%-34s %d" "new registers" [expr {[llength $plan_registers] / 4}]]
puts $report [format "%-34s %d" "removed registers" [llength $removed]]
puts $report [format "%-34s %d" "registers renamed by synthesis" [expr {[llength $plan_renamed] / 2}]]
puts $report [format "%-34s %d" "cells added" [llength $added]]
puts $report [format "%-34s %d" "of them repair buffers" [llength $repair_buffers]]
puts $report [format "%-34s %d" "cells removed" [expr {[llength $swept] + [llength $removed]}]]
puts $report [format "%-34s %d" "cells resized" [llength $resized]]
puts $report [format "%-34s %.1f um" "largest legalization move" $displacement]
puts $report [format "%-34s %d" "new cells outside the region" $outside]
puts $report [format "%-34s %d" "new nets over the fanout limit" [llength $over_limit]]
puts $report [format "%-34s %d s" "time" [expr {[clock seconds] - $start}]]
puts $report [format "%-34s %s" "region (um)" [lmap value $region {ord::dbu_to_microns $value}]]
puts $report "\nchanged endpoints by group"
foreach {group count} $endpoint_groups {
  puts $report "  $group: $count"
}
puts $report "\nnew registers"
foreach {name master clock pins} $plan_registers {
  set inst [register $name]
  lassign [$inst getLocation] x y
  puts $report [format "  %-50s %s at %.2f %.2f, clock %s" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $clock]
}
puts $report "\ncells added: [count_by_master [lmap inst $added {list [$inst getName] [[$inst getMaster] getName]}]]"
puts $report "cells removed: [count_by_master [concat $swept $removed]]"
puts $report "cells resized: [join [lmap cell $resized {join $cell { }}] {, }]"
puts $report "\nnets over the fanout limit"
foreach line $over_limit {
  puts $report "  $line"
}
close $report
puts "eco1 cones: [expr {[clock seconds] - $start}] s"
