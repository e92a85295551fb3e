read_db $::env(FLOW_BUILD)/4_scan.odb
source $::env(PTW_ROOT)/flow/load.tcl

set block [ord::get_db_block]
file mkdir $build/reports

# GLOBAL PLACEMENT
global_placement -density 0.60 -timing_driven

# TIE CELLS
# One tie cell beside each load, so that no constant net runs to the far
# pins.
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# LEGALIZATION
# The placer leaves some cells over the 42 um deep macro row and its
# channels, further from a free row than the default 27 um search.
detailed_placement -max_displacement {60 60}
check_placement -verbose

# SCAN CHAINS
# Stitched by location, so that repair sees the shift paths.
source $root/flow/stitch.tcl
detailed_placement
check_placement -verbose

if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
    global_connect
    write_db $build/5_1_gplace.odb
    exit
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_electrical
source $root/flow/select_branches.tcl
detailed_placement

# TIMING REPAIR
# Setup at the slow corner and hold at both, with ideal clocks until the
# tree is built.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing_report $build/reports/place_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -format full_clock_expanded -digits 1 >> $timing_report
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 >> $timing_report

set vt_count [dict create]
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cell_count
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
    dict incr vt_count $vt
}
set area_report [open $build/reports/place_area.rpt w]
puts $area_report "Cells (taps and macros excluded): $cell_count"
dict for {vt count} $vt_count {
    puts $area_report [format "  %-3s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $cell_count}]]
}
close $area_report
report_design_area >> $build/reports/place_area.rpt

global_connect
write_db $build/5_place.odb
write_verilog $build/5_place.v
