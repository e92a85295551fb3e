proc clock_report {label path} {
    set clocks {clk_core clk_ctrl}
    set macro_clock clk_core
    set started [clock milliseconds]

    # REGISTER LATENCIES
    # Each register's latency comes from the sign-off's own SDC helpers,
    # midway between early and late at every corner, macros left out, so
    # the figures compare with the port-register clock check. With both
    # corners in one session the fast view takes some slow arcs, so the FF
    # figures read low (run R4 extracted: 250.8 against 257.6 ps mean for
    # clk_core); a session with FLOW_CORNER=ff matches sign-off's.
    if {[info commands ::clock_arrival::latencies] eq ""} {
        error "clock_report: ::clock_arrival is not loaded; read the flow's SDC first"
    }
    foreach name $clocks {
        set clock [sta::find_clock $name]
        if {$clock eq "NULL"} {
            error "clock_report: no clock $name in the constraints"
        }
        if {![$clock is_propagated]} {
            error "clock_report: $name is ideal, so it has no propagated arrivals; report after the tree and set_propagated_clock"
        }
    }
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set corners {}
    foreach name $clocks {
        if {![dict exists $latencies $name] || ![dict size [dict get $latencies $name]]} {
            error "clock_report: $name reaches no register with a propagated arrival"
        }
        dict for {pin times} [dict get $latencies $name] {
            if {![llength $corners]} {
                set corners [dict keys $times]
            }
            if {[lsort [dict keys $times]] ne [lsort $corners]} {
                error "clock_report: [get_full_name $pin] has arrivals at [dict keys $times], not at every corner of $corners"
            }
        }
    }

    # Register clock pins by instance
    set register_pins {}
    foreach name $clocks {
        dict for {pin times} [dict get $latencies $name] {
            dict set register_pins [get_full_name [$pin instance]] $name $pin
        }
    }

    set on_port_path [port_register_instances]

    # MACRO CLOCK PINS
    # The registers that launch into or capture from a macro clock pin are
    # traced from the data pins that its own timing arcs reach.
    set macro_pins {}
    foreach db_inst [[ord::get_db_block] getInsts] {
        if {![[$db_inst getMaster] isBlock]} {
            continue
        }
        set inst [sta::find_instance [$db_inst getName]]
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[sta::liberty_port_direction [$pin liberty_port]] eq "input" && [sta::is_clock $pin]} {
                lappend macro_pins $pin
            }
        }
        $pins finish
    }
    set macro_pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins]
    if {![llength $macro_pins]} {
        error "clock_report: no macro clock pin on a clock network"
    }
    set macros {}
    foreach pin $macro_pins {
        set vertex [lindex [$pin vertices] 0]
        set edge ""
        set data_in {}
        set data_out {}
        set arcs [$vertex out_edge_iterator]
        while {[$arcs has_next]} {
            set arc [$arcs next]
            switch -- [$arc role] {
                setup {
                    lappend data_in [$arc to_pin]
                }
                "Reg Clk to Q" {
                    lappend data_out [$arc to_pin]
                }
                default {
                    continue
                }
            }
            set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
        }
        $arcs finish
        set arrivals [::clock_arrival::at_vertex $vertex [expr {$edge eq "" ? "rise" : $edge}]]
        if {![dict exists $arrivals $macro_clock]} {
            error "clock_report: $macro_clock has no propagated arrival at [get_full_name $pin]"
        }
        set related {}
        if {[llength $data_in]} {
            lappend related {*}[get_fanin -to [lsort -unique $data_in] -startpoints_only -flat]
        }
        if {[llength $data_out]} {
            lappend related {*}[get_fanout -from [lsort -unique $data_out] -endpoints_only -flat]
        }
        set neighbours {}
        foreach other $related {
            if {[$other instance] eq "NULL"} {
                continue
            }
            set inst_name [get_full_name [$other instance]]
            if {[dict exists $register_pins $inst_name]} {
                dict for {name register} [dict get $register_pins $inst_name] {
                    dict set neighbours $register [dict get $latencies $name $register]
                }
            }
        }
        dict set macros [get_full_name $pin] [list [dict get $arrivals $macro_clock] $neighbours]
    }

    # STATISTICS PER CLOCK, CORNER AND SET
    # Spread is max minus min, and off-mean the largest distance from the
    # mean of all the clock's registers, as the port-register check reads it.
    set ps 1e12
    set rows {}
    set means {}
    foreach name $clocks {
        set pins [dict get $latencies $name]
        set port_pins [dict filter $pins script {pin times} {dict exists $on_port_path [get_full_name [$pin instance]]}]
        if {![dict size $port_pins]} {
            error "clock_report: no $name register on a port path"
        }
        set sets [list registers $pins port-registers $port_pins]
        if {$name eq $macro_clock} {
            lappend sets macro-pins [dict map {pin entry} $macros {lindex $entry 0}]
        }
        foreach corner $corners {
            set all [dict values [dict map {pin times} $pins {dict get $times $corner}]]
            set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            dict set means $name $corner $mean
            foreach {set_name members} $sets {
                set values [dict values [dict map {pin times} $members {dict get $times $corner}]]
                set low [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                lappend rows [format "%-13s %-9s %-3s %-15s %6d %7.1f %7.1f %7.1f %7.1f %8.1f" $label $name $corner $set_name \
                    [llength $values] [expr {$ps * [tcl::mathop::+ {*}$values] / [llength $values]}] \
                    [expr {$ps * $low}] [expr {$ps * $high}] [expr {$ps * ($high - $low)}] \
                    [expr {$ps * max($high - $mean, $mean - $low)}]]
            }
        }
    }

    # REPORT
    set lines {}
    lappend lines [format "%-13s %s" $label "clock latency in ps, midway between early and late; off-mean from the mean of the clock's registers"]
    lappend lines [format "%-13s %-9s %-3s %-15s %6s %7s %7s %7s %7s %8s" $label clock cnr set count mean min max spread off-mean]
    lappend lines {*}$rows
    foreach corner $corners {
        lappend lines [format "%-13s %-9s %-3s %-15s %6s %7.1f" $label clk_ctrl $corner "minus clk_core" "" \
            [expr {$ps * ([dict get $means clk_ctrl $corner] - [dict get $means clk_core $corner])}]]
    }

    # Each macro pin against the range of its own registers; a pin that no
    # register reaches is held against the clock's mean instead (count 0).
    lappend lines [format "%-13s %-9s %s %5s  %s" $label macro-pin \
        [join [lmap corner $corners {format "%-3s %7s %7s %7s %7s" $corner arrival low high outside}]] regs pin]
    dict for {pin_name entry} $macros {
        lassign $entry arrivals neighbours
        set columns {}
        foreach corner $corners {
            set arrival [dict get $arrivals $corner]
            if {[dict size $neighbours]} {
                set values [dict values [dict map {register times} $neighbours {dict get $times $corner}]]
                set low [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
            } else {
                set low [dict get $means $macro_clock $corner]
                set high $low
            }
            set outside [expr {$arrival > $high ? $arrival - $high : ($arrival < $low ? $arrival - $low : 0.0)}]
            lappend columns [format "%-3s %7.1f %7.1f %7.1f %+7.1f" $corner [expr {$ps * $arrival}] \
                [expr {$ps * $low}] [expr {$ps * $high}] [expr {$ps * $outside}]]
        }
        lappend lines [format "%-13s %-9s %s %5d  %s" $label macro-pin [join $columns] [dict size $neighbours] $pin_name]
    }

    # PORT REGISTERS BY LEAF
    # Each leaf buffer that clocks port registers, with their offsets from
    # the clock's mean at every corner, latest first at the first corner.
    set offsets [port_register_offsets $latencies $on_port_path]
    foreach name $clocks {
        set by_leaf [dict create]
        dict for {pin corner_offsets} [dict get $offsets $name] {
            dict lappend by_leaf [clock_leaf $pin] $corner_offsets
        }
        set leaf_rows {}
        dict for {leaf members} $by_leaf {
            set columns {}
            foreach corner $corners {
                set values [lmap member $members {dict get $member $corner}]
                lappend columns [format "%-3s %+7.1f %+7.1f" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
            }
            set first_high [tcl::mathfunc::max {*}[lmap member $members {dict get $member [lindex $corners 0]}]]
            lappend leaf_rows [list $first_high [format "%-13s %-9s %-10s %s %5d  %s" $label $name port-leaf \
                [join $columns] [llength $members] $leaf]]
        }
        lappend lines [format "%-13s %-9s %-10s %s %5s  %s" $label $name port-leaf \
            [join [lmap corner $corners {format "%-3s %7s %7s" $corner low high}]] regs leaf]
        foreach row [lsort -real -decreasing -index 0 $leaf_rows] {
            lappend lines [lindex $row 1]
        }
    }
    set ::clock_report_port_offsets $offsets

    # Latest and earliest registers at the first corner, with the cell that
    # drives each clock pin
    set corner [lindex $corners 0]
    foreach name $clocks {
        set ranked [lsort -real -index 1 [lmap {pin times} [dict get $latencies $name] {list $pin [dict get $times $corner]}]]
        foreach {side members} [list latest [lreverse [lrange $ranked end-4 end]] earliest [lrange $ranked 0 4]] {
            foreach member $members {
                lassign $member pin time
                set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
                set driver_name [expr {$driver eq "NULL" ? "-" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
                lappend lines [format "%-13s %-9s %-3s %-8s %7.1f  %s  %s" $label $name $corner $side \
                    [expr {$ps * $time}] [get_full_name $pin] $driver_name]
            }
        }
    }

    set file [open $path a]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
    puts [format "clock_report: %s in %.1f s" $label [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# PORT REGISTERS
# A register is on a port path when an input reaches one of its data
# pins, or its output reaches an output, through combinational logic.
# The trace stops at registers and macros, and the clock and test ports
# are left out.
proc port_register_instances {} {
    set test_ports {scan_en scan_mode scan_in* scan_out*}
    set inputs {}
    set outputs {}
    foreach {ports side} [list [all_inputs -no_clocks] inputs [all_outputs] outputs] {
        foreach port $ports {
            set test 0
            foreach pattern $test_ports {
                set test [expr {$test || [string match $pattern [get_full_name $port]]}]
            }
            if {!$test} {
                lappend $side $port
            }
        }
    }
    set on_port_path {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[$pin instance] ne "NULL"} {
            dict set on_port_path [get_full_name [$pin instance]] 1
        }
    }
    return $on_port_path
}

# {clock {pin {corner ps}}}: each port register's offset from the mean of
# all the clock's registers, from ::clock_arrival::latencies.
proc port_register_offsets {latencies on_port_path} {
    set offsets [dict create]
    dict for {name pins} $latencies {
        set means [dict create]
        dict for {pin times} $pins {
            dict for {corner time} $times {
                dict lappend means $corner $time
            }
        }
        set means [dict map {corner values} $means {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
        dict set offsets $name [dict create]
        dict for {pin times} $pins {
            if {[dict exists $on_port_path [get_full_name [$pin instance]]]} {
                dict set offsets $name $pin [dict map {corner time} $times {expr {1e12 * ($time - [dict get $means $corner])}}]
            }
        }
    }
    return $offsets
}

proc clock_leaf {pin} {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    return [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
}

# PORT REGISTER WINDOW
# Sign-off holds every port register within 5% of its clock's period of the
# clock's mean: 50 ps on clk_core and 100 ps on clk_ctrl. On runs R8 and R9
# a port register's offset moved from the global route to the extracted
# route by up to +19.4 ps at SS (+16.9 at FF), the south branch's leaves,
# and by down to -9.5 ps (-7.8 at FF), east leaves. A global route must
# therefore hold them 20 ps inside the limit late and 10 ps inside it early
# at SS and FF. Other corners are printed only.
set ::port_register_window {clk_core {-40.0 30.0} clk_ctrl {-90.0 80.0}}

proc check_port_window {label offsets} {
    set faults {}
    dict for {name pins} $offsets {
        if {![dict size $pins]} {
            error "check_port_window: no $name port register"
        }
        lassign [dict get $::port_register_window $name] early late
        set corners [dict keys [lindex [dict values $pins] 0]]
        foreach corner $corners {
            set worst_low {}
            set worst_high {}
            dict for {pin corner_offsets} $pins {
                set offset [dict get $corner_offsets $corner]
                if {$worst_low eq "" || $offset < [lindex $worst_low 0]} {
                    set worst_low [list $offset $pin]
                }
                if {$worst_high eq "" || $offset > [lindex $worst_high 0]} {
                    set worst_high [list $offset $pin]
                }
            }
            set status ""
            if {$corner in {ss ff} && ([lindex $worst_low 0] < $early || [lindex $worst_high 0] > $late)} {
                set status "  outside $early to +$late"
                lappend faults "$name $corner"
            }
            puts [format "PTW: %s, %s port registers at %s from %+.1f ps (%s) to %+.1f ps (%s)%s" $label $name $corner \
                [lindex $worst_low 0] [get_full_name [lindex $worst_low 1]] \
                [lindex $worst_high 0] [get_full_name [lindex $worst_high 1]] $status]
        }
    }
    if {[llength $faults]} {
        error "check_port_window: $label holds port registers outside their window of the mean at: [join $faults {, }]"
    }
}
