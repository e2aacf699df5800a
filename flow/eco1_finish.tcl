set_thread_count 8
set build $::env(BUILD_DIR)
source flow/libraries.tcl
read_db $build/eco1_antenna.odb

# fill
# Plain fill only, as in the finish stage of the release, since the decap cells break Metal1 spacing beside
# some routes.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# final views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build/final.v

# report
set fill 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fill
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
set report [open $build/eco1_finish.rpt w]
puts $report [format "%-34s %10d" "cells without fill" $cells]
puts $report [format "%-34s %10d" "fill cells" $fill]
puts $report [format "%-34s %10d" "antenna violations (nets)" [check_antennas]]
close $report
