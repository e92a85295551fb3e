# Global-route estimate and extraction of one routed netlist, timed in one
# session for scripts/rc_compare.py. The constraints are read again after
# the estimate, as the global-route stage does, since the port budgets'
# reference registers follow the clock arrivals.
#   RC_ODB=<7_1_groute.odb> RC_SPEF=<final.spef> RC_OUT=<folder> openroad -exit scripts/rc_compare.tcl
# RC_SPEF=none reports the estimate alone.
set ::clock_tree_built 1
read_db $::env(RC_ODB)
source $::env(PTW_ROOT)/flow/load.tcl
set_propagated_clock [all_clocks]
source $::env(PTW_ROOT)/scripts/clock_report.tcl

set out $::env(RC_OUT)
file mkdir $out
file delete -force $out/clock_report.txt

proc timing_report {label} {
    set file $::out/timing_$label.txt
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    foreach {corner delay} {ss max ff min ss min} {
        report_checks -path_delay $delay -corner $corner -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max 150 -format end -digits 2 > $::out/ends_${label}_${corner}_$delay.txt
    }
    clock_report $label $::out/clock_report.txt
}

# GLOBAL-ROUTE ESTIMATE
# The routes that the database keeps are the ones the detailed router
# followed. A database without them is routed as the flow's global route.
if {![grt::have_routes]} {
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_iterations 50
}
estimate_parasitics -global_routing -spef_file $out/groute.spef
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
report_wire_length -net * -global_route -verbose -file $out/groute_length.csv
timing_report groute

# EXTRACTION
if {$::env(RC_SPEF) ne "none"} {
    read_parasitics $::env(RC_SPEF)
    timing_report extracted
}
