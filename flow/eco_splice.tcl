set ::clock_tree_built 1
read_db $::env(FLOW_BUILD)/eco/round$::env(ECO_ROUND).odb
source $::env(PTW_ROOT)/flow/load.tcl
source $root/flow/eco_wires.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set eco_dir $build/eco

# SPLICE
# The routed nets take the wires of the scratch session. Nothing else
# is written.
set channel [open $eco_dir/round${round}_wires.txt]
set spliced 0
while {[gets $channel line] >= 0} {
    lassign $line name ops
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "routed net $name is not in the database"
    }
    if {![llength $ops]} {
        error "routed net $name came back without wires"
    }
    replay_wire $net $ops
    incr spliced
}
close $channel
puts "ECO: wires of $spliced nets spliced"

global_connect
write_db $build/7_eco.odb

# CLOCK WIRES
# Each clock net's wire, layer by layer with every point, via and patch,
# against the detailed route. Read before extraction, which rewrites the
# encoding of every wire.
write_clock_wires $block $eco_dir/clock_wires_round$round.txt
set before [dict create]
set channel [open $eco_dir/clock_wires_route.txt]
while {[gets $channel line] >= 0} {
    dict set before [lindex $line 0] [lindex $line 1]
}
close $channel
set changed_clock_nets {}
set clock_nets 0
set channel [open $eco_dir/clock_wires_round$round.txt]
while {[gets $channel line] >= 0} {
    incr clock_nets
    lassign $line name ops
    if {![dict exists $before $name] || [dict get $before $name] ne $ops} {
        lappend changed_clock_nets $name
    }
}
close $channel
foreach name [dict keys $before] {
    if {[$block findNet $name] eq "NULL"} {
        lappend changed_clock_nets $name
    }
}
puts "ECO: [llength $changed_clock_nets] of $clock_nets clock nets changed their wires"

# EXTRACTION AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
report_parasitic_annotation

set lines {}
set failed 0
foreach scene {ss ff} {
    foreach check {max min} {
        set wns [expr {[sta::worst_slack_scene $scene $check] * 1e12}]
        lappend lines [format "func %s %s wns %.1f tns %.1f" $scene $check $wns \
            [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]]
        if {$wns < 0} {
            set failed 1
        }
    }
}
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]

read_sdc $root/flow/sdc/ptw_shift.sdc
set_propagated_clock [all_clocks]
foreach scene {ss ff} {
    set wns [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    lappend lines [format "shift %s min wns %.1f" $scene $wns]
    if {$wns < 0} {
        set failed 1
    }
}
lappend lines "max slew violations $slew" "max capacitance violations $capacitance"
lappend lines "clock nets with changed wires [llength $changed_clock_nets] of $clock_nets"
foreach name $changed_clock_nets {
    lappend lines "  changed clock net $name"
}
if {$slew || $capacitance} {
    set failed 1
}

set channel [open $build/reports/eco_after_$round.rpt w]
puts $channel [join $lines \n]
close $channel
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $build/reports/eco_after_$round.rpt
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $build/reports/eco_after_$round.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -format end -digits 1 >> $build/reports/eco_after_$round.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $build/reports/eco_after_$round.rpt
puts [join $lines \n]

set channel [open $eco_dir/round${round}_splice.txt w]
puts $channel [list failed $failed clock_nets_changed [llength $changed_clock_nets] spliced $spliced]
close $channel
