set ::clock_tree_built 1
set ::flow_corners {ss SS tt TT ff FF}
read_db $::env(FLOW_BUILD)/6_cts.odb
source $::env(PTW_ROOT)/flow/load.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $build/reports

# CLOCK RULES
# The tree's nets keep their non-default rules. No repair touches them and
# their buffers are fixed, so the incremental route never rips them up.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        if {[$net getSigType] ne "CLOCK" || ![$net isDoNotTouch]} {
            error "[$net getName] has a non-default rule but is not a kept clock net"
        }
        incr ndr_nets
    }
}
puts "GRT: $ndr_nets clock nets with a non-default rule"

# GLOBAL ROUTING
# The platform's 25% reserve on every layer leaves room for the
# detailed router's vias on M2 and M3.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/reports/groute_congestion.rpt -verbose

# REPAIR WITH ROUTED PARASITICS
# Buffer removal and gate cloning under incremental routing drove an edge
# usage below zero (GRT-0228, GRT-0229) on the AO22 collar netlist, so
# setup repair only sizes, swaps and adds buffers here.
global_route -start_incremental
estimate_parasitics -global_routing

# The port budgets' reference registers are chosen again on the routed
# estimate (read before it, they left 27 more FF endpoints under the hold
# margin in run T1).
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
# SLEW MARGINS
# On run R7 the nets over the slew limit once extracted read 1.07 to 1.17
# times their global-route slew, and the collar input nets up to 1.26
# times: routed shorter, but with more coupling per um. Every net is
# repaired here with a 20% margin and the collar inputs with 25%.
# A collar gate with a tied input may sit far from its macro pin, and its
# output then runs along the macro's pin edge: on R8 the g_bit[45] gate of
# u_lower_data_ram_0 stood 80 um from its pin, and its net read 250.6 ps
# here and 322.0 ps extracted (1.29 times). Collar outputs over 60 um read
# up to 1.37 times, so they are repaired once more with a 30% margin.
proc collar_output_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {*.u_select.g_bit*.u_select} [$inst getName]]} {
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# The band under the completion-buffer pair, 6 um high, is where the
# detailed router takes its longest detours. On R11 net8766, a repair
# buffer's net to 55 gates under both macros, read 248.2 ps at SS on a
# global route of the stage's database, inside the 20% margin, and 345.9 ps
# extracted (1.39 times), over the 320 ps limit. Nets into cells in the
# band are therefore repaired once more with a 45% margin.
proc band_nets {} {
    set left 1e12
    set right 0
    set top 1e12
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match *u_cbuf_ram_* [$inst getName]]} {
            set box [$inst getBBox]
            set left [expr {min($left, [$box xMin])}]
            set right [expr {max($right, [$box xMax])}]
            set top [expr {min($top, [$box yMin])}]
        }
    }
    if {$right == 0} {
        error "band_nets: no completion-buffer macro found"
    }
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x < $left || $x > $right || $y > $top} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

proc repair_slew_margins {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 20
    set held [hold_nets_but [collar_output_nets]]
    repair_design -slew_margin 30
    foreach net $held {
        $net setDoNotTouch 0
    }
    set held [hold_nets_but [band_nets]]
    repair_design -slew_margin 45
    foreach net $held {
        $net setDoNotTouch 0
    }
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_electrical 25
}

# The margins are what detailed routing took after this stage on run R6,
# measured with the estimate figures of load.tcl (scripts/rc_compare.tcl on
# the worst 1,000 setup endpoints at SS and the worst 200 hold endpoints at
# FF). Setup lost up to 29 ps at the 90th percentile outside the beat-select
# detour that placement now buffers, and hold lost at most 10.3 ps.
# HOLD MARGINS
# Run H2 read R8's hold on this stage's estimate against its extraction,
# at SS, TT and FF. On the macro inputs the estimate lost up to 17.0 ps on
# an address pin at FF (-1.2 ps after routing, against 12 on the estimate)
# and 23.6 on a write-data pin whose FF slack had room; on the miss_data
# input paths it lost up to 14.9, and the -0.03 ps miss came at TT, a
# corner that this stage did not load until then. Each macro's clock pin
# therefore takes an 18 ps margin, and the miss_data paths take 17 (15,
# and the 1.5 ps by which three corners move the port budgets' reference
# register). The BIST constraints are the functional ones, so the
# functional pass covers BIST mode too.
set macro_hold_margin 18
set miss_hold_margin 17
set setup_uncertainty 30   ;# ptw.sdc, every clock

proc repair_hold {} {
    # The register files clock on rclk and wclk, the SRAMs on clk; run R9
    # took clk alone and missed the register files' four pins.
    set macro_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[llength $pin] != 1} {
                    error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
                }
                lappend macro_clocks $pin
            }
        }
    }
    if {[llength $macro_clocks] != 24} {
        error "found [llength $macro_clocks] macro clock pins, not 24"
    }
    # A pin's hold uncertainty also takes the place of the clock's setup
    # uncertainty on that pin, and read_sdc leaves it set: on R9 the macro
    # inputs were timed without their 30 ps from here to the end of the
    # stage, and the upper address paths read +33.2 ps for +3.2. The setup
    # figure is therefore set on the pins too, and both are lifted after.
    set_clock_uncertainty -setup $::setup_uncertainty $macro_clocks
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::macro_hold_margin - 12}] $macro_clocks
    set_input_delay {*}[at_mean_arrival clk_core] -min [expr {12 - $::miss_hold_margin}] [get_ports {miss_valid miss_data[*]}]
    puts "PTW: hold margin $::macro_hold_margin ps on [llength $macro_clocks] macro clock pins, $::miss_hold_margin ps on the miss inputs"
    repair_timing -hold -hold_margin 12
    unset_clock_uncertainty -setup -hold $macro_clocks
    read_sdc $::flow_sdc
    set_propagated_clock [all_clocks]
    repair_shift_hold 12 40
}

repair_slew_margins
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
repair_hold

# On run R7 the sizing and hold buffers after the electrical repair, and
# the incremental route of their nets, left 7 slew violations (worst
# 443.6 ps on beat_data_q[60]), so the electrical repair runs again after
# them. A trial of that on R7's tree then lost 27 ps of setup on the new
# routes (a collar address net rebuffered after the setup repair), so a
# second round repeats every repair on the new routes if either slips.
repair_slew_margins
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_final.rpt

# PORT REGISTER TRIM
# This stage's route of the tree nets can differ from the tree stage's. On
# R11 the five beat registers of clkbuf_leaf_301_clock_core_east, in the
# band under the completion-buffer pair, read at most +18.1 ps from the
# clk_core mean on the tree stage's route and +41.1 ps at SS on this
# stage's, from its first route on. A port register outside its window is therefore
# moved, as in the tree stage, to the nearest leaf whose registers all sit
# within 15 ps of the mean at SS and FF and which clocks fewer than 26, if
# that leaf stands within 20 um of it. R11's trim took two beat registers
# to a leaf 28 um away, since the leaf 6 um away was full at 22, and their
# clock pins read 74.6 ps at TT against the 60 ps limit; a leaf's sink
# cluster is at most 40 um across. The tree stage allows 24 registers a
# leaf; this stage's trim is the last before the window check stops the
# flow, and on R12's first global route the fifth beat register found the
# leaf 5 um away full at 24 and the next one 26.7 um away.
# The trim runs after the repair rounds: odb moves made ahead of a repair
# stopped it with EST-0104 (inconsistent parasitics state) in a trial on
# R11's tree database. The moved registers' paths are repaired for hold
# once more where the estimator allows it, and by the ECO stage on the
# extracted route.
source $root/scripts/clock_report.tcl

proc port_offsets_now {} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    return [list $latencies [port_register_offsets $latencies [port_register_instances]]]
}

proc outside_window {pin_offsets early late} {
    dict for {corner offset} $pin_offsets {
        if {$corner in {ss ff} && ($offset < $early || $offset > $late)} {
            return 1
        }
    }
    return 0
}

proc ports_outside {port_offsets} {
    set count 0
    dict for {clock pins} $port_offsets {
        lassign [dict get $::port_register_window $clock] early late
        dict for {pin pin_offsets} $pins {
            incr count [outside_window $pin_offsets $early $late]
        }
    }
    return $count
}

proc leaf_spans {latencies clock} {
    set spans [dict create]
    dict for {pin times} [dict get $latencies $clock] {
        dict lappend spans [clock_leaf $pin] $times
    }
    set means [dict create]
    foreach members [dict values $spans] {
        foreach times $members {
            dict for {corner time} $times {
                dict lappend means $corner $time
            }
        }
    }
    set means [dict map {corner values} $means {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    return [dict map {leaf members} $spans {
        set worst 0.0
        foreach times $members {
            dict for {corner time} $times {
                if {$corner in {ss ff}} {
                    set worst [expr {max($worst, 1e12 * abs($time - [dict get $means $corner]))}]
                }
            }
        }
        list [llength $members] $worst
    }]
}

proc trim_port_registers {latencies port_offsets} {
    set block [ord::get_db_block]
    set moved 0
    dict for {clock pins} $port_offsets {
        lassign [dict get $::port_register_window $clock] early late
        set spans [leaf_spans $latencies $clock]
        dict for {pin pin_offsets} $pins {
            if {![outside_window $pin_offsets $early $late]} {
                continue
            }
            set register [sta::sta_to_db_pin $pin]
            lassign [[$register getInst] getLocation] register_x register_y
            set nearest ""
            set best 0
            dict for {leaf span} $spans {
                lassign $span count worst
                if {$leaf eq "-" || $count >= 26 || $worst > 15.0} {
                    continue
                }
                lassign [[$block findInst $leaf] getLocation] x y
                set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $leaf
                    set best $distance
                }
            }
            if {$nearest eq ""} {
                puts "PTW: no leaf within 15 ps of the mean has room for [get_full_name $pin]"
                continue
            }
            if {$best > 20000} {
                puts [format "PTW: the nearest leaf with room for %s, %s, is %.1f um away, over the 20 um limit; not moved" \
                    [get_full_name $pin] $nearest [expr {$best / 1000.0}]]
                continue
            }
            set from [clock_leaf $pin]
            set from_net [$register getNet]
            set to_net [[[$block findInst $nearest] findITerm Y] getNet]
            foreach net [list $from_net $to_net] {
                $net setDoNotTouch 0
            }
            $register disconnect
            $register connect $to_net
            foreach net [list $from_net $to_net] {
                $net setDoNotTouch 1
            }
            dict set spans $nearest [list [expr {[lindex [dict get $spans $nearest] 0] + 1}] [lindex [dict get $spans $nearest] 1]]
            puts [format "PTW: port register %s (%s) moved from %s to %s, %.1f um away" [get_full_name $pin] \
                [join [lmap {corner offset} $pin_offsets {format "%s %+.1f ps" $corner $offset}] ", "] $from $nearest [expr {$best / 1000.0}]]
            incr moved
        }
    }
    return $moved
}

# A round's sizing, buffers and legalization send their nets back through
# the router: on R8 the last one took beat_data_q[46] out of the band
# under the completion-buffer pair and over u_cbuf_ram_0 (62 um became
# 186 um, 423.8 ps), and nothing read it again. Every incremental route is
# therefore read, and up to three more rounds run while slew or
# capacitance is left or setup is under 20 ps.
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    set electrical_left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set setup_left [sta::format_time [sta::worst_slack_cmd max] 3]
    puts "PTW: after incremental route $round, $electrical_left slew and capacitance violations, setup [format %.1f $setup_left] ps"
    if {$electrical_left == 0 && $setup_left >= 20} {
        break
    }
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_slew_margins
    repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning
    repair_hold
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_final.rpt
}
estimate_parasitics -global_routing

for {set pass 0} {$pass < 2} {incr pass} {
    lassign [port_offsets_now] latencies port_offsets
    set ports_left [ports_outside $port_offsets]
    puts "PTW: trim pass $pass, $ports_left port registers outside their window"
    if {$ports_left == 0} {
        break
    }
    global_route -start_incremental
    set moved [trim_port_registers $latencies $port_offsets]
    global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_final.rpt
    estimate_parasitics -global_routing
    puts "PTW: trim pass $pass, $moved port registers moved to another leaf"
    if {!$moved} {
        break
    }
    global_route -start_incremental
    if {[catch {repair_timing -hold -hold_margin 12} message]} {
        puts "PTW: hold repair after the trim not run: $message"
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_final.rpt
    estimate_parasitics -global_routing
}

# CLOCK PIN SLEW
# Sign-off holds every register and macro clock pin to 60 ps at TT. The
# slowest at SS on this route are reported, so that a tree or a trim that
# leaves a pin on a long leaf wire is read here and not first at sign-off.
set clock_pin_slews {}
foreach pin [get_pins -hierarchical {*/CLK */clk */rclk */wclk}] {
    lappend clock_pin_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set clock_pin_slews [lsort -real -decreasing -index 0 $clock_pin_slews]
set over 0
foreach entry $clock_pin_slews {
    if {[lindex $entry 0] > 60.0} {
        incr over
    }
}
puts [format "PTW: clock pin slew at SS, %d of %d pins over 60 ps; slowest %s" $over [llength $clock_pin_slews] \
    [join [lmap entry [lrange $clock_pin_slews 0 4] {format "%s %.1f ps" [lindex $entry 1] [lindex $entry 0]}] ", "]]

set timing_report $build/reports/groute_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -format full_clock_expanded -digits 1 >> $timing_report
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing_report

clock_report "global route" $build/reports/clock_report.txt
check_port_window "global route" $::clock_report_port_offsets

global_connect
write_db $build/7_1_groute.odb

