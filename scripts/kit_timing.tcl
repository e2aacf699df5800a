set_thread_count 4
set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The memories' fast view is characterized at -55 C and stands in for the cells' -40 C corner.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc run {corner mode} {
  global ref corner_views
  set database $::env(KIT_TIMING_DB)
  set spef $::env(KIT_TIMING_SPEF)
  set expected_revision $::env(KIT_TIMING_REVISION)
  # another cell Liberty folder, for comparing revisions only
  set cell_folder $ref/sg13g2_stdcell/lib
  if {[info exists ::env(KIT_TIMING_CELLS)] && $::env(KIT_TIMING_CELLS) ne ""} {
    set cell_folder $::env(KIT_TIMING_CELLS)
  }
  if {![dict exists $corner_views $corner]} {
    error "corner $corner is not one of [dict keys $corner_views]"
  }
  if {$mode ni {func shift}} {
    error "mode $mode is not func or shift"
  }
  foreach {kind path} [list database $database parasitics $spef] {
    if {$path eq "" || ![file isfile $path]} {
      error "no $kind file '$path'"
    }
  }

  # Liberty of the corner, and the cells' revision as its header gives it
  # Sign-off reads the flow platform's older revision of the cell Liberty. The kit's revision gives many input pins
  # a capacitance range, whose upper end the timer takes for setup and whose lower end it takes for hold.
  lassign [dict get $corner_views $corner] cell_view macro_view
  set cells $cell_folder/sg13g2_stdcell_$cell_view.lib
  set channel [open $cells]
  set header [read $channel 4000]
  close $channel
  if {![regexp {revision\s*:\s*"\$Revision:\s*(\S+)\s*\$"} $header -> revision]} {
    error "no revision in the header of $cells"
  }
  if {$revision ne $expected_revision} {
    error "$cells is revision $revision, not $expected_revision"
  }
  read_liberty $cells
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $ref/sg13g2_sram/lib/${macro}_$macro_view.lib
  }
  read_db $database

  # The SDC's 5% derates, early and late on cells and nets, are sign-off's. The parasitics are read after the
  # SDC's loads, which a later load would leave timed wrongly.
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  # deliberate edits, for the check's own test
  if {[info exists ::env(KIT_TIMING_EDITS)] && $::env(KIT_TIMING_EDITS) ne ""} {
    source $::env(KIT_TIMING_EDITS)
  }
  if {[catch {read_spef $spef} message]} {
    error "unread parasitics $spef: $message"
  }

  # every loaded net annotated
  # Drivers without a load, such as unused memory outputs and input port bits, have no wire and no parasitics.
  tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
  set lines [split [string trim $text] \n]
  set unannotated 0
  set heading ""
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set heading $kind
      dict set found $kind $count
      continue
    }
    set name [string trim $line]
    if {$heading eq "" || $name eq ""} {
      error "unread line in the parasitic annotation report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set port [[ord::get_db_block] findBTerm $name]
      if {$port eq "NULL"} {
        error "no driver $name, named in the parasitic annotation report"
      }
      set net [$port getNet]
    }
    if {$net ne "NULL" && ([llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]] > 0
        || [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]] > 0)} {
      incr unannotated
    }
  }
  if {![info exists found] || [llength [dict keys $found]] != 2} {
    error "unread parasitic annotation report: $text"
  }
  if {$unannotated > 0} {
    error "$unannotated loaded nets not annotated by $spef"
  }

  puts [format "kit timing at %s, mode %s, %s revision %s" $corner $mode [file tail $cells] $revision]
  puts "  database $database"
  puts "  parasitics $spef"
  # worst slack, total negative slack and worst path
  # Setup includes recovery, and hold removal. The limit is sign-off's: no negative slack.
  set failures {}
  foreach {check path_delay} {setup max hold min} {
    set wns [sta::worst_slack -$path_delay]
    set tns [sta::total_negative_slack -$path_delay]
    set path [lindex [find_timing_paths -path_delay $path_delay -sort_by_slack -group_path_count 1] 0]
    if {$path eq "" || ![string is double -strict $wns] || abs($wns) > 1e6 || ![string is double -strict $tns]} {
      error "no constrained $check path"
    }
    set slack [get_property $path slack]
    if {abs($slack - $wns) > 0.0005} {
      error "the worst $check path's slack $slack ns is not the worst slack $wns ns"
    }
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts [string map {\\ {}} [format "  %-5s wns %7.3f ns  tns %9.3f ns  from %s to %s" $check $wns $tns $from $to]]
    if {$wns < 0} {
      lappend failures [format "%s %.3f ns" $check $wns]
    }
  }
  if {[info exists ::env(KIT_TIMING_REPORT)] && $::env(KIT_TIMING_REPORT) ne ""} {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $::env(KIT_TIMING_REPORT)
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $::env(KIT_TIMING_REPORT)
  }
  return $failures
}

set corner $::env(KIT_TIMING_CORNER)
set mode $::env(KIT_TIMING_MODE)
if {[catch {run $corner $mode} failures]} {
  puts "KIT TIMING FAIL at $corner $mode: $failures"
  exit 1
}
if {[llength $failures] > 0} {
  puts "KIT TIMING FAIL at $corner $mode: [join $failures {, }]"
  exit 1
}
puts "KIT TIMING PASS at $corner $mode"
