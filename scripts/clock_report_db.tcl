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

# LATE PORT REGISTER
# The window check's bad case: four BUFx2 go in ahead of one port
# register's clock pin, about 70 ps at SS.
if {[info exists ::env(CLOCK_REPORT_PLANT_LATE)]} {
    source $::env(PTW_ROOT)/scripts/clock_report.tcl
    set port_registers [port_register_instances]
    set planted ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        set name [string map {\\ ""} [$inst getName]]
        set clock_pin [$inst findITerm CLK]
        if {[dict exists $port_registers $name] && [[$inst getMaster] isSequential] && $clock_pin ne "NULL"} {
            set planted $name
            break
        }
    }
    if {$planted eq ""} {
        error "no port register to plant a delay on"
    }
    set net [$clock_pin getNet]
    $net setDoNotTouch 0
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < 4} {incr stage} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] planted_clock_delay_$stage]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block planted_clock_$stage]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        set net $next
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts "clock_report: planted four BUFx2 ahead of the clock pin of $planted"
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

file mkdir [file dirname $report_file]
clock_report $label $report_file
if {[info exists ::env(CLOCK_REPORT_WINDOW)]} {
    check_port_window $label $::clock_report_port_offsets
}
