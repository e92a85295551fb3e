set ::clock_tree_built 1
set ::flow_corners {ss SS tt TT ff FF}
read_db $::env(FLOW_BUILD)/eco/spliced.odb
source $::env(PTW_ROOT)/flow/load.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set eco_dir $build/eco
set channel [open $eco_dir/round${round}_clock.txt]
array set clock [read $channel]
close $channel
set changed_clock_nets $clock(changed)
set clock_nets $clock(clock_nets)
set spliced $clock(spliced)

# EXTRACTION AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/spliced.spef
report_parasitic_annotation

# Setup at SS, hold at every corner in every mode, slew and capacitance
# at SS with the functional constraints.
set lines {}
set failed 0
foreach mode {func shift bist} {
    read_sdc $root/flow/sdc/ptw_$mode.sdc
    set_propagated_clock [all_clocks]
    foreach scene {ss tt ff} {
        foreach check {max min} {
            if {$check eq "max" && $scene ne "ss"} {
                continue
            }
            set wns [expr {[sta::worst_slack_scene $scene $check] * 1e12}]
            lappend lines [format "%s %s %s wns %.1f tns %.1f" $mode $scene $check $wns \
                [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]]
            if {$wns < 0} {
                set failed 1
            }
        }
    }
    if {$mode eq "func"} {
        set slew [sta::max_slew_violation_count]
        set capacitance [sta::max_capacitance_violation_count]
    }
}
lappend lines "max slew violations $slew" "max capacitance violations $capacitance"
lappend lines "clock nets with changed wires [llength $changed_clock_nets] of $clock_nets"
foreach name $changed_clock_nets {
    lappend lines "  changed clock net $name"
}
if {$slew || $capacitance || [llength $changed_clock_nets]} {
    set failed 1
}

set channel [open $build/reports/eco_after_$round.rpt w]
puts $channel [join $lines \n]
close $channel
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $build/reports/eco_after_$round.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -format end -digits 1 >> $build/reports/eco_after_$round.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $build/reports/eco_after_$round.rpt
puts [join $lines \n]

set channel [open $eco_dir/round${round}_splice.txt w]
puts $channel [list failed $failed clock_nets_changed [llength $changed_clock_nets] spliced $spliced]
close $channel
