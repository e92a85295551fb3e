set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set root $::env(PTW_ROOT)
set round $::env(ECO_ROUND)
set try $::env(ECO_TRY)
set eco_dir $build/eco
source $root/flow/eco_wires.tcl

set database $eco_dir/spliced.odb
if {[info exists ::env(ECO_CHECK_DB)]} {
    set database $::env(ECO_CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ROUTED NETS
set routed [dict create]
set channel [open $eco_dir/round${round}_wires.txt]
while {[gets $channel line] >= 0} {
    set name [lindex $line 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "routed net $name is not in the spliced database"
    }
    dict set routed $name [wire_metal $net]
}
close $channel
if {![dict size $routed]} {
    error "no routed nets to check"
}

# A planted wire beside a rule net, for the check's own bad case.
set plant [expr {[info exists ::env(ECO_CHECK_PLANT)] && $::env(ECO_CHECK_PLANT)}]
if {$plant} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        lassign [lindex [wire_metal $net] 0] - layer_name xl yl xh yh
        set layer_rule [[$net getNonDefaultRule] getLayerRule [$tech findLayer $layer_name]]
        if {$layer_rule eq "NULL"} {
            continue
        }
        set gap [expr {[$layer_rule getSpacing] - 1}]
        set name [lindex [dict keys $routed] 0]
        dict lappend routed $name [list rect $layer_name [expr {$xh + $gap}] $yl [expr {$xh + $gap + 18}] $yh]
        puts "ECO: planted a wire of $name $gap nm beside [$net getName] on $layer_name"
        break
    }
}

# ROUTER'S CHECK
# drt::check_drc on the spliced database, over each routed net's wires and
# 1 um round them. The scratch session's router already checked the routed
# nets alone and against each other, so a marker counts when it names a
# routed net and a held one. The checker also reports markers of held nets
# alone, and of pairs at its tiles' edges, which sign-off's routing check
# leaves out (24 in a 16 by 8 um box beside the completion-buffer pair on
# R8's ECO database).
proc net_box {rects} {
    set xl 1e12; set yl 1e12; set xh -1e12; set yh -1e12
    foreach rect $rects {
        lassign $rect - - x0 y0 x1 y1
        set xl [expr {min($xl, $x0)}]
        set yl [expr {min($yl, $y0)}]
        set xh [expr {max($xh, $x1)}]
        set yh [expr {max($yh, $y1)}]
    }
    set pad [ord::microns_to_dbu 1.0]
    return [list [expr {int($xl - $pad)}] [expr {int($yl - $pad)}] [expr {int($xh + $pad)}] [expr {int($yh + $pad)}]]
}

set markers [dict create]
set index 0
dict for {name rects} $routed {
    if {![llength $rects]} {
        error "routed net $name has no wires"
    }
    set report $eco_dir/check_${round}_${try}_[incr index].rpt
    drt::check_drc -box [net_box $rects] -output_file $report
    if {![file exists $report]} {
        error "drt::check_drc wrote no report for $name"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach {match type srcs box layer} [regexp -all -inline \
            {violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = (\([^\n]*\)) on Layer (\S+)} $text] {
        set nets {}
        foreach {m net_name} [regexp -all -inline {net:(\S+)} $srcs] {
            lappend nets $net_name
        }
        set ours 0
        set others 0
        foreach net_name $nets {
            if {[dict exists $routed $net_name]} {
                set ours 1
            } else {
                set others 1
            }
        }
        if {$ours && $others} {
            dict set markers [list $type $layer $box] $nets
        }
    }
    if {[regexp -all {violation type:} $text] != [llength [regexp -all -inline \
            {violation type: [^\n]+\n\s*srcs:[^\n]*\n\s*bbox = \([^\n]*\) on Layer \S+} $text]]} {
        error "unparsed lines in $report"
    }
}

# RULE SPACING
# Every routed wire keeps each rule net's own spacing from that net's
# wires, which the router's check holds to the LEF's only.
set bucket_size [ord::microns_to_dbu 1.0]
set buckets [dict create]
set rule_nets 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    incr rule_nets
    foreach rect [wire_metal $net] {
        lassign $rect - layer_name xl yl xh yh
        set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
        if {$layer_rule eq "NULL"} {
            continue
        }
        set spacing [$layer_rule getSpacing]
        for {set bx [expr {($xl - $spacing) / $bucket_size}]} {$bx <= ($xh + $spacing) / $bucket_size} {incr bx} {
            for {set by [expr {($yl - $spacing) / $bucket_size}]} {$by <= ($yh + $spacing) / $bucket_size} {incr by} {
                dict lappend buckets "$layer_name,$bx,$by" [list [$net getName] $spacing $xl $yl $xh $yh]
            }
        }
    }
}
set rule_violations {}
dict for {name rects} $routed {
    foreach rect $rects {
        lassign $rect - layer_name xl yl xh yh
        set seen [dict create]
        for {set bx [expr {$xl / $bucket_size}]} {$bx <= $xh / $bucket_size} {incr bx} {
            for {set by [expr {$yl / $bucket_size}]} {$by <= $yh / $bucket_size} {incr by} {
                if {![dict exists $buckets "$layer_name,$bx,$by"]} {
                    continue
                }
                foreach other [dict get $buckets "$layer_name,$bx,$by"] {
                    lassign $other other_name spacing x0 y0 x1 y1
                    set gap_x [expr {max(0, max($x0 - $xh, $xl - $x1))}]
                    set gap_y [expr {max(0, max($y0 - $yh, $yl - $y1))}]
                    set distance [expr {sqrt(double($gap_x) * $gap_x + double($gap_y) * $gap_y)}]
                    if {$distance < $spacing && ![dict exists $seen $other]} {
                        dict set seen $other 1
                        lappend rule_violations [format "%s %s and %s at %.0f nm, rule %d nm, near (%.3f, %.3f)" \
                            $layer_name $name $other_name $distance $spacing \
                            [ord::dbu_to_microns $xl] [ord::dbu_to_microns $yl]]
                    }
                }
            }
        }
    }
}

# KEEP-OUTS
# Each marker between a routed net and a held one becomes a keep-out for
# the next try's route, on the marker's layer over its box and 3 nm round
# it. The router keeps the layer's 18 nm from a blockage, so a new corner
# stays at least 21 nm from the held corner, against the 20 nm rule.
# Releasing the held nets instead spread the errors on R8's route: 4
# markers on try 2, 18 on try 3 with 4 nets released.
#
# A keep-out within 200 nm of a pin of a routed net blocks that pin's
# access: on R11's ECO the keep-outs at two corners beside a NAND2 input
# of net8766 left the next tries 4 and 3 shorts against them, and the
# round failed. There the held signal nets of the marker are released
# instead, and the next try routes them with the ECO's own.
proc routed_pin_boxes {routed} {
    set boxes {}
    set pad [ord::microns_to_dbu 0.2]
    foreach name [dict keys $routed] {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
                [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}] [[$iterm getInst] getName]]
        }
    }
    return $boxes
}

proc near_pin {boxes xl yl xh yh} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1 name
        if {$xl <= $x1 && $xh >= $x0 && $yl <= $y1 && $yh >= $y0} {
            return $name
        }
    }
    return ""
}

set pin_boxes [routed_pin_boxes $routed]
set keepouts {}
set held {}
set to_release {}
dict for {marker nets} $markers {
    lassign $marker type layer box
    set others {}
    foreach net_name $nets {
        if {![dict exists $routed $net_name]} {
            lappend others $net_name
        }
    }
    if {![llength $others]} {
        continue
    }
    lappend held {*}$others
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $box -> x0 y0 x1 y1]} {
        error "cannot read the marker box $box"
    }
    set pad 3
    set keepout [list $layer [expr {round([ord::microns_to_dbu $x0]) - $pad}] [expr {round([ord::microns_to_dbu $y0]) - $pad}] \
        [expr {round([ord::microns_to_dbu $x1]) + $pad}] [expr {round([ord::microns_to_dbu $y1]) + $pad}]]
    set pin_owner [near_pin $pin_boxes {*}[lrange $keepout 1 end]]
    set releasable {}
    foreach net_name $others {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
            lappend releasable $net_name
        }
    }
    if {$pin_owner ne "" && [llength $releasable] == [llength $others]} {
        puts "ECO: marker $type on $layer at $box lies by a pin of $pin_owner; [join $releasable {, }] released instead of a keep-out"
        lappend to_release {*}$releasable
        continue
    }
    lappend keepouts $keepout
}
set to_release [lsort -unique $to_release]
if {!$plant} {
    set channel [open $eco_dir/round${round}_keepouts.txt a]
    foreach keepout $keepouts {
        puts $channel $keepout
    }
    close $channel
    if {[llength $to_release]} {
        set channel [open $eco_dir/round${round}_released.txt a]
        puts $channel [join $to_release \n]
        close $channel
    }
}

set lines [list "round $round try $try: [dict size $routed] routed nets checked,\
    [dict size $markers] router markers, [llength $rule_violations] rule spacing violations\
    against $rule_nets rule nets, [llength $keepouts] keep-outs and [llength $to_release] held nets released for the next try"]
dict for {marker nets} $markers {
    lappend lines "  marker [lindex $marker 0] on [lindex $marker 1] at [lindex $marker 2]: $nets"
}
foreach line $rule_violations {
    lappend lines "  rule spacing $line"
}
foreach keepout $keepouts {
    lappend lines "  keep-out $keepout"
}
set channel [open $build/reports/eco_check_${round}_$try.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set channel [open $eco_dir/round${round}_check_$try.txt w]
puts $channel [list markers [dict size $markers] rule [llength $rule_violations] keepouts [llength $keepouts] released [llength $to_release]]
close $channel
