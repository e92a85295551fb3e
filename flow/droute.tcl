set ::clock_tree_built 1
read_db $::env(FLOW_BUILD)/7_1_groute.odb
source $::env(PTW_ROOT)/flow/load.tcl
set_propagated_clock [all_clocks]

file mkdir $build/reports

# FILL
# Filler and decap cells go in before detailed routing, which then
# routes around their pins.
# Each threshold flavour needs fill of its own implant.
set fill_cells {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTING
detailed_route -output_drc $build/reports/droute_drc.rpt -verbose 1

write_db $build/7_route.odb
