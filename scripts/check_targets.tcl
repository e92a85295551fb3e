# INPUTS
# A DEF is read with the platform's LEFs. The SPEF is read for both corners
# unless one named after the corner (6_final_ss.spef) is present.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set design_file [expr {[info exists ::env(CHECK_FINAL)] ? $::env(CHECK_FINAL) : "build/flow/6_final.odb"}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $design_file].spef"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/own_odb/targets.rpt"}]

# TARGETS
set slvt_limit 0.28
set south_layers {M5 M7}
set south_prefixes {miss_ rsp_ m_axi_}
set top_signal_layer 7                   ;# M7
set clocks {clk_core clk_ctrl}
set macro_clock clk_core

# RESULTS
file mkdir [file dirname $report_file]
set report [open $report_file w]
set passed 0
set failed 0

proc say {line} {
    puts $line
    puts $::report $line
}

proc check {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
    } else {
        incr failed
    }
    say [format "%-6s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
    global passed failed report
    say "$passed passed, $failed failed"
    close $report
    exit [expr {$failed > 0}]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

say "Wickerel-PTW targets on $design_file"

# DESIGN
foreach name {PTW_ROOT FLOW_BUILD FLOW_DONT_USE} {
    if {![info exists ::env($name)]} {
        check input 0 "$name is not set; run the check through make"
        finish
    }
}
if {![file readable $design_file]} {
    check input 0 "cannot read $design_file"
    finish
}
if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] [glob $platform/lef/fake*.lef]] {
        read_lef $lef
    }
    read_def $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A clock whose registers hang on the port net itself has no tree yet.
proc clock_tree_built {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}
set trees 1
foreach clock $clocks {
    set trees [expr {$trees && [clock_tree_built $clock]}]
}

# The SDC's port budgets take the mean register arrival once the tree is
# built, so that flag is set before the constraints are read.
set ::clock_tree_built $trees
source $::env(PTW_ROOT)/flow/load.tcl

# CELLS
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
                  [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![physical_only $master]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}

# UTILIZATION
say ""
say "UTILIZATION"
if {$core_area <= 0 || $cells == 0} {
    check utilization 0 "no core area or no standard cells in $design_file"
} else {
    set core_utilization [expr {($cell_area + $macro_area) / $core_area}]
    set cell_utilization [expr {$cell_area / ($core_area - $macro_area)}]
    say [format "core %.2f x %.2f um, %.0f um2" [um [$core dx]] [um [$core dy]] $core_area]
    say [format "macros %d, %.0f um2; standard cells %d, %.0f um2 (taps and fill excluded)" \
        [llength $macros] $macro_area $cells $cell_area]
    say [format "core utilization %.1f%%, standard-cell utilization outside the macros %.1f%%" \
        [expr {100 * $core_utilization}] [expr {100 * $cell_utilization}]]
}

# THRESHOLD VOLTAGE
say ""
say "THRESHOLD VOLTAGE"
if {$cells == 0} {
    check slvt 0 "no standard cells"
} else {
    set share [expr {double($slvt) / $cells}]
    check slvt [expr {$share <= $slvt_limit}] \
        [format "%d of %d cells SLVT, %.2f%% (limit %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# SOUTH PINS
# Every hub port and every signal pin on the south edge must lie wholly
# inside the middle half of that edge, on M5 or M7.
say ""
say "SOUTH PINS"
set die [$block getDieArea]
set low [expr {[$die xMin] + [$die dx] / 4.0}]
set high [expr {[$die xMin] + 3.0 * [$die dx] / 4.0}]
set south 0
set bad {}
set layer_count [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set hub_port 0
    foreach prefix $south_prefixes {
        if {[string match ${prefix}* $name]} {
            set hub_port 1
        }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    set on_south 0
    foreach box $boxes {
        if {[$box yMin] - [$die yMin] < $dbu} {
            set on_south 1
        }
    }
    if {!$hub_port && !$on_south} {
        continue
    }
    incr south
    if {![llength $boxes]} {
        lappend bad "$name has no pin shape"
        continue
    }
    if {!$on_south} {
        lappend bad "$name is not on the south edge"
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        dict incr layer_count $layer
        if {$layer ni $south_layers} {
            lappend bad "$name on $layer"
        }
        if {[$box xMin] < $low || [$box xMax] > $high} {
            lappend bad [format "%s at x %.2f um, outside %.2f to %.2f um" $name [um [$box xMin]] [um $low] [um $high]]
        }
    }
}
if {!$south} {
    check south-pins 0 "no hub ports and no pins on the south edge"
} else {
    say "[join [lmap {layer count} $layer_count {string cat $layer " " $count}] {, }] pin shapes"
    check south-pins [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] faults: [join [lrange $bad 0 4] {; }]" : \
        [format "%d pins within %.2f to %.2f um on %s" $south [um $low] [um $high] [join $south_layers { and }]]}]
}

# ROUTING LAYERS
# Every shape and via of a signal or clock net, routed or special, must
# stay on M1 to M7.
say ""
say "ROUTING LAYERS"
proc layer_level {layer} {
    if {[regexp {^M([0-9]+)$} [$layer getName] -> level]} {
        return $level
    }
    return [expr {[$layer getType] eq "CUT" ? [[$layer getLowerLayer] getRoutingLevel] + 1 : 0}]
}
set routed 0
set unrouted 0
set wire_length 0
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
        incr routed
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL"} {
                lappend shapes $layer
            }
        }
        incr wire_length [$wire length]
    }
    foreach swire [$net getSWires] {
        incr routed
        foreach box [$swire getWires] {
            lappend shapes [$box getTechLayer]
        }
    }
    if {![llength $shapes] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
    foreach layer [lsort -unique $shapes] {
        if {[layer_level $layer] > $top_signal_layer} {
            lappend high_nets "[$net getName] on [$layer getName]"
        }
    }
}
if {!$routed} {
    check routing 0 "no signal net is routed in $design_file"
} else {
    say "$unrouted signal nets with two or more pins carry no wire"
    check routing [expr {![llength $high_nets]}] [expr {[llength $high_nets] ? \
        "[llength $high_nets] signal nets above M$top_signal_layer: [join [lrange $high_nets 0 4] {; }]" : \
        [format "%d routed signal nets, %.0f um, none above M%d" $routed [um $wire_length] $top_signal_layer]}]
}

# CLOCKS
say ""
say "CLOCKS"
if {!$trees} {
    check clock-tree 0 "[join $clocks { and }] need a built tree; their registers hang on the port net"
    finish
}
set_propagated_clock [all_clocks]
set corners [dict keys $corner_list]
if {[file readable $spef_file]} {
    foreach corner $corners {
        set file [file rootname $spef_file]_$corner.spef
        if {![file readable $file]} {
            set file $spef_file
        }
        read_spef -corner $corner $file
        say "parasitics at $corner from $file"
    }
} else {
    estimate_parasitics -placement
    say "parasitics estimated from placement, as $spef_file is missing"
}

# Late arrival of the clock's rising edge at each sink, from OpenSTA's
# own report, since pin properties give only the worst over all corners.
proc late_arrival {pin clock corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner $pin
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_min rise_max fall_min fall_max]} {
            foreach value [list $rise_max $fall_max] {
                if {[string is double -strict $value]} {
                    return $value
                }
            }
        }
    }
    return ""
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $high]
}

set bad {}
say "late arrivals of the rising clock edge at register and macro clock pins, with the constraints' derate"
say [format "%-9s %-4s %7s %9s %9s %9s %9s %9s %9s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps" "macro min" "macro max"]
set arrivals [dict create]
set macro_arrivals [dict create]

# Both clock pins of a register file count, although only the read clock
# launches data.
set macro_clock_pins {}
foreach macro $macros {
    set found 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend macro_clock_pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
            set found 1
        }
    }
    if {!$found} {
        lappend bad "[$macro getName] has no pin on a clock net"
    }
}

foreach clock $clocks {
    set register_pins {}
    set macro_pins [expr {$clock eq $macro_clock ? $macro_clock_pins : {}}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend register_pins $pin
        }
    }
    if {![llength $register_pins]} {
        lappend bad "$clock reaches no register"
        continue
    }
    foreach corner $corners {
        set times {}
        foreach pin $register_pins {
            set time [late_arrival $pin $clock $corner]
            if {$time eq ""} {
                lappend bad "no $corner arrival of $clock at [get_full_name $pin]"
                continue
            }
            lappend times $time
        }
        set macro_times {}
        foreach pin $macro_pins {
            set time [late_arrival $pin $clock $corner]
            if {$time eq ""} {
                lappend bad "no $corner arrival of $clock at [get_full_name $pin]"
                continue
            }
            lappend macro_times [list [get_full_name $pin] $time]
            dict set macro_arrivals [get_full_name $pin] $corner $time
        }
        if {![llength $times]} {
            continue
        }
        lassign [spread $times] low average high
        dict set arrivals $clock $corner [list $low $average $high]
        set macro_low -
        set macro_high -
        if {[llength $macro_times]} {
            set macro_low [format %.1f [tcl::mathfunc::min {*}[lmap entry $macro_times {lindex $entry 1}]]]
            set macro_high [format %.1f [tcl::mathfunc::max {*}[lmap entry $macro_times {lindex $entry 1}]]]
        }
        say [format "%-9s %-4s %7d %9.1f %9.1f %9.1f %9.1f %9s %9s" $clock $corner [llength $times] \
            $low $average $high [expr {$high - $low}] $macro_low $macro_high]

        # Each macro clock pin is balanced with the registers on its tree,
        # so its arrival must fall within theirs.
        foreach entry $macro_times {
            lassign $entry name time
            if {$time < $low || $time > $high} {
                lappend bad [format "%s at %s: %.1f ps, outside the registers' %.1f to %.1f ps" $name $corner $time $low $high]
            }
        }
    }
}

if {[dict size $macro_arrivals]} {
    say ""
    say [format "%-56s %s" "macro clock pin" [join [lmap corner $corners {format "%9s %9s" "$corner ps" "to mean"}]]]
    dict for {name times} $macro_arrivals {
        set line [format "%-56s" $name]
        foreach corner $corners {
            if {[dict exists $times $corner] && [dict exists $arrivals $macro_clock $corner]} {
                set time [dict get $times $corner]
                append line [format " %9.1f %+9.1f" $time [expr {$time - [lindex [dict get $arrivals $macro_clock $corner] 1]}]]
            }
        }
        say $line
    }
    say ""
}

# Paths between the two clocks are timed edge to edge, so both trees are
# built to one insertion delay: the mean of every other clock must fall
# within the core clock's register arrivals.
set core_clock [lindex $clocks 0]
foreach clock [lrange $clocks 1 end] {
    foreach corner $corners {
        if {![dict exists $arrivals $clock $corner] || ![dict exists $arrivals $core_clock $corner]} {
            lappend bad "no $corner insertion delay for $clock or $core_clock"
            continue
        }
        lassign [dict get $arrivals $core_clock $corner] low average high
        set other [lindex [dict get $arrivals $clock $corner] 1]
        say [format "%s at %s: mean insertion %.1f ps, %+.1f ps from %s's mean" $clock $corner $other [expr {$other - $average}] $core_clock]
        if {$other < $low || $other > $high} {
            lappend bad [format "%s at %s: mean %.1f ps, outside %s's %.1f to %.1f ps" $clock $corner $other $core_clock $low $high]
        }
    }
}

foreach corner $corners {
    sta::redirect_string_begin
    report_clock_skew -setup -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        regexp {^Clock (\S+)$} $line -> clock
        if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> skew]} {
            say "$clock at $corner: setup skew $skew ps on the worst register pair (report_clock_skew)"
        }
    }
}

check clocks [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] faults: [join [lrange $bad 0 4] {; }]" : \
    "every macro clock pin within its registers' arrivals, both trees at one insertion delay, at [join $corners { and }]"}]
finish
