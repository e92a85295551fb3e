set ::clock_tree_built 1
read_db $::env(FLOW_BUILD)/6_cts.odb
source $::env(PTW_ROOT)/flow/load.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $build/reports

# GLOBAL ROUTING
# The platform's 25% reserve on every layer leaves room for the
# detailed router's vias on M2 and M3.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/reports/groute_congestion.rpt -verbose

# Repair here, with incremental routing, stopped with GRT-0229 (an edge
# usage of 65535 on an uncongested edge) on the AO22 collar netlist, and a
# full second route after repair detoured the clock nets. Timing is
# repaired after the tree instead, and what the routes still miss is left
# to the ECO stage on the routed database.

estimate_parasitics -global_routing
set timing_report $build/reports/groute_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -format full_clock_expanded -digits 1 >> $timing_report
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing_report

global_connect
write_db $build/7_1_groute.odb

