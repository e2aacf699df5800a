set_thread_count 8
set build $::env(BUILD_DIR)
source flow/corners.tcl
read_db $build/5_1_route.odb
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/route_settings.tcl
source flow/stage_report.tcl

source flow/extracted_repair.tcl
check_antennas -report_file $build/5_route_antennas.rpt
write_db $build/5_route.odb

# slack on the final wires
read_extracted $build/5_route.odb
stage_report $build/5_route.rpt
