set ::clock_tree_built 1
read_db $::env(FLOW_BUILD)/7_1_groute.odb
source $::env(PTW_ROOT)/flow/load.tcl
set_propagated_clock [all_clocks]

file mkdir $build/reports

# FILL
# Filler and decap cells go in before detailed routing, which then
# routes around their pins.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# DETAILED ROUTING
detailed_route -output_drc $build/reports/droute_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $build/7_route.odb
