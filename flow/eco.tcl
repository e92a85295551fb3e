set ::clock_tree_built 1
read_db $::env(FLOW_BUILD)/7_route.odb
source $::env(PTW_ROOT)/flow/load.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $build/reports

# TIMING SUMMARY
proc report_eco_timing {file} {
    set channel [open $file w]
    foreach scene {ss ff} {
        foreach check {max min} {
            puts $channel [format "%s %s wns %s tns %s" $scene $check \
                [sta::format_time [sta::worst_slack_scene $scene $check] 1] \
                [sta::format_time [sta::total_negative_slack_scene_cmd $scene $check] 1]]
        }
    }
    puts $channel "max slew violations [sta::max_slew_violation_count]"
    puts $channel "max capacitance violations [sta::max_capacitance_violation_count]"
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
}

# EXTRACTED PARASITICS
# The routed database is extracted in a session of its own, since
# extraction rewrites every wire and the detailed router then finds the
# nets broken. Timing sees the wires through the SPEF, read for each corner.
foreach scene {ss ff} {
    read_spef -corner $scene $build/7_route.spef
}
report_parasitic_annotation
report_eco_timing $build/reports/eco_before.rpt

# SNAPSHOT
# Master, place and connections of every cell before the repair.
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# FILL REMOVAL
# Decaps and fillers fill every gap, so both come out to make room for new
# and resized cells, and go back in before routing.
remove_fillers

# REPAIR
# Buffer removal and gate cloning drove an edge usage below zero
# (GRT-0229) at global route, and are left out here as well.
# The collar and select nets that every earlier stage left over the slew
# limit carry up to 2.5 times their placement estimate (run S1), and on
# R6's extraction a 20% slew margin left 1 of 95 pins, against 5 without.
# scan_en is freed for the repair as in repair_electrical.
# New nets are timed without wires, and on run E1 the reroute took 29 ps of
# setup and 2.5 ps of hold from what the repair had reached, so the repair
# keeps those margins with some room. A trial on R6's route swapped the
# pins of the worst path's gate for +60 ps on its own estimate of the
# changed nets and lost 6 ps once routed, so pins are not swapped.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 8
repair_shift_hold 8
report_eco_timing $build/reports/eco_repair.rpt

# LEGALIZATION
# Every cell that keeps its master is locked, so that only new and
# resized cells move.
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        set movable 0
    } else {
        dict set changed $name $inst
        set movable [expr {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0]}]
    }
    if {!$movable && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# FILL
# The gaps that the repair left alone take the same decaps and fillers as
# before, and each threshold flavour needs fill of its own implant.
set fill_cells {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# REROUTE
# A new, resized or moved cell has all its nets routed again. A cell that
# only changed connections has the nets of those pins routed again, old
# and new.
set touched [dict create]
set added 0
dict for {name inst} $changed {
    set nets {}
    if {![dict exists $before $name]} {
        incr added
        set same_cell 0
    } else {
        lassign [dict get $before $name] master location pins
        set same_cell [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$same_cell && [dict exists $pins $pin]} {
            if {[dict get $pins $pin] eq [$net getName]} {
                continue
            }
            set old_net [$block findNet [dict get $pins $pin]]
            if {$old_net ne "NULL"} {
                lappend nets $old_net
            }
        }
        lappend nets $net
    }
    foreach net $nets {
        if {![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "ECO: [dict size $changed] cells changed ($added new), [dict size $touched] nets changed"
set channel [open $build/reports/eco_nets.rpt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# An incremental route keeps the other nets' wires. Run E1 (R4's route)
# stopped at 36 violations and a trial on R6's route at 232, between new
# wires and kept ones that search and repair could not clear, and an
# incremental global route does not take the layer reserve. So every net
# is routed again from a new global route, as in the route stages.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr routed
    }
}
puts "ECO: wires of $routed nets taken up"
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/reports/eco_congestion.rpt -verbose

# DETAILED ROUTING
# A routed block can stop with DRT-1231 on a pin next to a new cell whose
# own net was not touched. That net loses its wires too, and routing runs
# once more.
proc route_eco {} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::build/reports/eco_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$message ne "DRT-1231" || $pins eq ""} {
        error $message
    }
    foreach {line pin} $pins {
        set split [string last / $pin]
        set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        puts "ECO: no access to $pin, wires of [$net getName] taken up"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $::build/reports/eco_drc.rpt -verbose 1
}
route_eco

global_connect
write_db $build/7_eco.odb

# ROUTED TIMING AFTER THE ECO
# The database is written first, since extraction rewrites the wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
foreach scene {ss ff} {
    read_spef -corner $scene $build/7_eco.spef
}
report_parasitic_annotation
report_eco_timing $build/reports/eco_after.rpt
