# cells and nets of a database, for comparison with another
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc fill_cell {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

proc block_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![fill_cell $inst]} {
      dict set cells [$inst getName] [cell_state $inst]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

# state of another database on disk, read beside the design
proc database_state {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set state [block_state [[$db getChip] getBlock]]
  odb::dbDatabase_destroy $db
  return $state
}

# cells added, removed, resized and moved against an earlier state
proc cell_changes {block cells_before} {
  set changes [dict create added {} removed {} resized {} moved {}]
  set names {}
  foreach inst [$block getInsts] {
    if {[fill_cell $inst]} {
      continue
    }
    set name [$inst getName]
    dict set names $name 1
    if {![dict exists $cells_before $name]} {
      dict lappend changes added $inst
      continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend changes resized $inst
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      dict lappend changes moved $inst
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $names $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# signal nets that are new, have other pins, or reach a new, resized or moved cell
proc changed_nets {block cells_before nets_before} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$touched} {
        break
      }
      set inst [$iterm getInst]
      set touched [expr {![dict exists $cells_before [$inst getName]] ||
        [dict get $cells_before [$inst getName]] ne [cell_state $inst]}]
    }
    if {$touched} {
      lappend changed $net
    }
  }
  return $changed
}

proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# global route of changed nets
# The router holds no routes when a session starts, so -start_incremental alone follows nothing (0 nets rerouted
# on a test edit). A full global route of every net, 3 s here, fills it, and the detailed wires of unchanged nets
# stay as they are. The changes were made before the incremental routing starts, so each changed net is marked
# by disconnecting and connecting one of its pins again, which the router's callback sees, and loses its wire.
proc route_global {nets congestion_report} {
  global_route
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_report_file $congestion_report
  global_connect
}

# wire entries of each routed net, which tell a rerouted net from one left alone
proc wire_counts {block} {
  set counts {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set counts [$net getName] [[$net getWire] count]
    }
  }
  return $counts
}

# nets outside the given list whose wire the router changed
proc rewired_nets {block counts_before nets} {
  set names [lmap net $nets {$net getName}]
  set rewired {}
  dict for {name count} [wire_counts $block] {
    if {[dict exists $counts_before $name] && [dict get $counts_before $name] != $count && $name ni $names} {
      lappend rewired $name
    }
  }
  return $rewired
}

# Reports give unescaped names, which the database keeps escaped, so pins are found through the timer.
proc db_pin {name} {
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {[llength $pin] != 1} {
    return NULL
  }
  return [sta::sta_to_db_pin $pin]
}

# detailed routing
# Pin access is computed again around the new cells, and a pin of an untouched net can be left without an
# access point (DRT-1231) while its old wire stays. Such a net loses its wire too, and the router runs again.
proc route_detailed {drc_report} {
  set nets {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable log [list detailed_route -output_drc $drc_report -verbose 1]} error]} {
      return $nets
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $error] || [llength $pins] == 0 || $attempt == 3} {
      error $error
    }
    foreach {line name} $pins {
      set iterm [db_pin $name]
      if {$iterm eq "NULL"} {
        error "eco1: pin $name of DRT-1231 not found"
      }
      set net [$iterm getNet]
      puts "eco1: [$net getName] routed again for pin access of $name"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets $net
    }
  }
}

# sign-off's parasitics of a database on disk, read for both corners and both Liberty revisions
# Its check fails while some nets have no wires, and the files are still written; the check's line is returned.
# Nets without parasitics, such as those that a later repair changes, fall back on placement estimates.
proc read_signoff_parasitics {database out} {
  set config [expr {[info exists ::env(ECO1_SIGNOFF)] ? $::env(ECO1_SIGNOFF) : "signoff/sqa_eco1.toml"}]
  # The [frozen] table comes after the last stage, so this run reads an empty one, and files of an earlier run
  # are removed first so that none is read by mistake.
  set no_frozen [file join [file dirname $out] no_frozen.toml]
  set channel [open $no_frozen w]
  puts $channel "# no layout table while the stages run"
  close $channel
  file delete -force $out
  catch {exec signoff run $config --only parasitics -j 4 -D odb=$database -D frozen=$no_frozen --out $out 2>@ stderr} log
  puts $log
  foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
    if {![file exists $out/parasitics/$corner.spef]} {
      error "eco1: sign-off wrote no $out/parasitics/$corner.spef"
    }
  }
  estimate_parasitics -placement
  read_corner_spef $out/parasitics/slow_1p08V_125C.spef $out/parasitics/fast_1p32V_m40C.spef
  if {![regexp -line {^(PASS|FAIL)\s+parasitics\s+(.*)$} $log -> verdict text]} {
    error "eco1: no parasitics line from sign-off"
  }
  return "$verdict: $text"
}

proc timing_figures {} {
  return [dict create \
    setup_slow [corner_worst_slack max slow] tns_slow [corner_negative_slack max slow] \
    setup_fast [corner_worst_slack max fast] setup_endpoints [sta::endpoint_violation_count max] \
    hold_slow [corner_worst_slack min slow] hold_fast [corner_worst_slack min fast] \
    hold_endpoints [sta::endpoint_violation_count min]]
}

proc write_timing {report before after} {
  puts $report [format "%-34s %10s %10s" "" before after]
  foreach {key label format} {setup_slow "setup wns slow (ns)" %10.3f tns_slow "setup tns slow (ns)" %10.3f
      setup_fast "setup wns fast (ns)" %10.3f setup_endpoints "setup violating endpoints" %10d
      hold_slow "hold wns slow (ns)" %10.3f hold_fast "hold wns fast (ns)" %10.3f
      hold_endpoints "hold violating endpoints" %10d} {
    puts $report [format "%-34s $format $format" $label [dict get $before $key] [dict get $after $key]]
  }
}

proc write_changes {report changes} {
  foreach kind {added removed resized moved} {
    puts $report [format "%-34s %21d" "cells $kind" [llength [dict get $changes $kind]]]
  }
}

# new rebuffer cells in series
# Setup repair can string rebuffer cells in series on a side branch (up to 21, 2.4 ns, at the timing stage of
# the development run). A new rebuffer cell whose one load is another new one within 50 um is listed; cells
# named in existing (1.0's) are not.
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
