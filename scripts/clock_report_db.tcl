set odb_file $::env(CLOCK_REPORT_ODB)
set parasitics $::env(CLOCK_REPORT_PARASITICS)   ;# placement, global_routing or a SPEF file
set report_file $::env(CLOCK_REPORT_FILE)
set label $::env(CLOCK_REPORT_LABEL)

if {![file readable $odb_file]} {
    error "cannot read $odb_file"
}
read_db $odb_file

# CLOCK TREE
# The clocks are propagated only once the tree is in the database, as in
# the flow's own stages, so a placed database reports ideal clocks.
set block [ord::get_db_block]
set tree_built 1
foreach clock_port {clk_core clk_ctrl} {
    set bterm [$block findBTerm $clock_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on the clock port $clock_port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            set tree_built 0
        }
    }
}
set ::clock_tree_built $tree_built
source $::env(PTW_ROOT)/flow/load.tcl
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
switch -- $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    default {
        if {![file readable $parasitics]} {
            error "cannot read $parasitics"
        }
        read_spef $parasitics
    }
}

source $::env(PTW_ROOT)/scripts/clock_report.tcl

# LATE PORT REGISTER
# The window check's bad case: one port register's clock wire takes 60 ps
# more than its parasitics give.
if {[info exists ::env(CLOCK_REPORT_PLANT_LATE)]} {
    set planted [lindex [lsort [dict keys [port_register_instances]]] 0]
    set clock_pin [get_pins -of_objects [get_cells $planted] -filter "direction == input && is_clock"]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set_annotated_delay -net -from $driver -to $clock_pin 60
    puts "clock_report: planted 60 ps on the clock wire of $planted"
}

file mkdir [file dirname $report_file]
clock_report $label $report_file
if {[info exists ::env(CLOCK_REPORT_WINDOW)]} {
    check_port_window $label $::clock_report_port_offsets
}
