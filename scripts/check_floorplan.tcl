# INPUTS
# A DEF is read with the platform's LEFs.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "build/flow/2_floorplan.odb"}]
set placed_file [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "build/flow/5_1_gplace.odb"}]

# TARGETS
set target_utilization 0.54
set utilization_tolerance 0.005
set target_aspect 2.0
set aspect_tolerance 0.01
set min_keep_out 1.0
set top_signal_layer 7                   ;# M7
set south_layers {M5 M7}
set supply_layer M9
set macro_orientations {R0 MY}
set macro_total 22
set target_chains 16
set chain_spread 0.03
set hub_order {
    miss_valid miss_ready miss_data
    rsp_valid rsp_ready rsp_data
    m_axi_arvalid m_axi_arready m_axi_araddr m_axi_arid m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arcache m_axi_arprot
    m_axi_rvalid m_axi_rready m_axi_rid m_axi_rdata m_axi_rresp m_axi_rlast
}
set side_of_prefix {
    miss_ south rsp_ south m_axi_ south
    clk_ west rst_ west s_axil_ west
    scan_ north bist_ north
}

# RESULTS
set passed 0
set failed 0
set unchecked 0

proc result {status name detail} {
    global passed failed unchecked
    switch $status {
        PASS {incr passed}
        FAIL {incr failed}
        default {incr unchecked}
    }
    puts [format "%-12s %-22s %s" $status $name $detail]
}

proc check {name ok detail} {
    result [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# DESIGN
# Each file is read into a database of its own, so that the floorplan's
# cells are counted before scan and repair change them.
proc open_design {file} {
    global platform
    set db [odb::dbDatabase_create]
    if {[file extension $file] eq ".odb"} {
        odb::read_db $db $file
    } else {
        odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
        foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] [glob $platform/lef/fake*.lef]] {
            odb::read_lef $db $lef
        }
        odb::read_def [$db getTech] $file
    }
    set block [[$db getChip] getBlock]
    set ::dbu [$block getDbUnitsPerMicron]
    return $block
}

foreach file [list $settings_file $floorplan_file $placed_file] {
    if {![file readable $file]} {
        result FAIL input "cannot read $file"
        puts "$passed passed, $failed failed"
        exit 1
    }
}

# SETTINGS
source $settings_file
foreach name {core_utilization core_aspect macro_halo south_pin_layers signal_layers clock_layers scan_chains} {
    if {![info exists $name]} {
        result FAIL settings "$settings_file does not set $name"
    }
}
if {$failed} {
    puts "$passed passed, $failed failed"
    exit 1
}
check settings:utilization [expr {abs($core_utilization - $target_utilization) < 1e-6}] "core_utilization $core_utilization, target $target_utilization"
check settings:aspect [expr {abs($core_aspect - $target_aspect) < 1e-6}] "core_aspect $core_aspect, target $target_aspect"
check settings:keep-out [expr {$macro_halo >= $min_keep_out}] "macro_halo $macro_halo um, at least $min_keep_out"
check settings:south-pins [expr {[lsort $south_pin_layers] eq [lsort $south_layers]}] "south_pin_layers $south_pin_layers, target $south_layers"
set layers_ok 1
foreach range [list $signal_layers $clock_layers] {
    foreach layer $range {
        if {![regexp {^M([0-9])$} $layer -> level] || $level > $top_signal_layer} {
            set layers_ok 0
        }
    }
}
check settings:routing $layers_ok "signal $signal_layers, clock $clock_layers, top M$top_signal_layer"
check settings:chains [expr {$scan_chains == $target_chains}] "scan_chains $scan_chains, target $target_chains"

# UTILIZATION AT FLOORPLAN
# Cells and macros over the core, physical-only cells (taps) left out.
set block [open_design $floorplan_file]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% of a %.2f x %.2f um core (target %.0f%% within %.1f)" [expr {100 * $utilization}] \
        $core_width $core_height [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# OUTLINE
set block [open_design $placed_file]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {[$core dx] / double([$core dy])}]
check outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    [format "core %.2f x %.2f um, %.3f:1, long side south" [um [$core dx]] [um [$core dy]] $aspect]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check macros:count [expr {[llength $macros] == $macro_total}] "[llength $macros] macros, target $macro_total"

set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni $macro_orientations} {
        lappend bad "[$inst getName] is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend bad "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] leaves the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
check macros:legal [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "orientation R0 or MY, fixed, inside the core, no overlap"}]

# KEEP-OUTS
# No row and no placed cell within the keep-out of a macro, and every pin
# channel between two facing macros under a hard placement blockage.
set halo [expr {round($min_keep_out * $::dbu)}]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo + 1}]
    set y1 [expr {[$box yMin] - $halo + 1}]
    set x2 [expr {[$box xMax] + $halo - 1}]
    set y2 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x2 && $x1 < [$r xMax] && [$r yMin] < $y2 && $y1 < [$r yMax]} {
            lappend bad "row [$row getName] within the keep-out of [$inst getName]"
            break
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set c [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$c xMin] < [$box xMax] + $halo - 1 && [$box xMin] - $halo + 1 < [$c xMax] &&
            [$c yMin] < [$box yMax] + $halo - 1 && [$box yMin] - $halo + 1 < [$c yMax]} {
            lappend bad "[$inst getName] within the keep-out of [$macro getName]"
        }
    }
    if {[llength $bad] > 20} {
        break
    }
}
check keep-out:macros [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "no row or cell within $min_keep_out um of a macro"}]

proc pin_edge_x {inst} {
    set box [$inst getBBox]
    return [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
}

set bad {}
set channels 0
foreach a $macros {
    if {[$a getOrient] ne "MY"} {
        continue
    }
    foreach b $macros {
        if {[$b getOrient] ne "R0"} {
            continue
        }
        set pa [pin_edge_x $a]
        set pb [pin_edge_x $b]
        set ba [$a getBBox]
        set bb [$b getBBox]
        if {$pb <= $pa || $pb - $pa > 20 * $::dbu ||
            [$ba yMax] <= [$bb yMin] || [$bb yMax] <= [$ba yMin]} {
            continue
        }
        incr channels
        set y1 [expr {max([$ba yMin], [$bb yMin])}]
        set y2 [expr {min([$ba yMax], [$bb yMax])}]
        set covered 0
        foreach blockage [$block getBlockages] {
            set r [$blockage getBBox]
            if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
                [$r xMin] <= $pa && [$r xMax] >= $pb && [$r yMin] <= $y1 && [$r yMax] >= $y2} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend bad "channel [$a getName] | [$b getName]"
        }
    }
}
if {!$channels} {
    lappend bad "no two macros face each other across a pin channel"
}
check keep-out:channels [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "$channels pin channels, each under a hard blockage"}]

# PINS
proc pin_box {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    return [lindex $boxes 0]
}

proc side_of {box die} {
    set tolerance 1000
    if {[$box yMin] - [$die yMin] < $tolerance} {return south}
    if {[$die yMax] - [$box yMax] < $tolerance} {return north}
    if {[$box xMin] - [$die xMin] < $tolerance} {return west}
    if {[$die xMax] - [$box xMax] < $tolerance} {return east}
    return inside
}

set bad {}
set layer_bad {}
set supply_bad {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend bad "$name has no pin"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach supply_box [$bpin getBoxes] {
                if {[[$supply_box getTechLayer] getName] ne $supply_layer} {
                    lappend supply_bad "$name on [[$supply_box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set expected none
    dict for {prefix side} $side_of_prefix {
        if {[string match ${prefix}* $name]} {
            set expected $side
            break
        }
    }
    set side [side_of $box $die]
    if {$side ne $expected} {
        lappend bad "$name on $side, not $expected"
    }
    if {![regexp {^M([0-9])$} [[$box getTechLayer] getName] -> level] || $level > $top_signal_layer} {
        lappend layer_bad "$name on [[$box getTechLayer] getName]"
    }
}
check pins:sides [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "south hub ports, west clocks, resets and register port, north scan and BIST, east none"}]
foreach net {VDD VSS} {
    if {[$block findBTerm $net] eq "NULL"} {
        lappend supply_bad "no $net pin"
    }
}
check pins:supply [expr {![llength $supply_bad]}] [expr {[llength $supply_bad] ? [join [lsort -unique $supply_bad] {; }] : "VDD and VSS pins on $supply_layer"}]
check pins:layers [expr {![llength $layer_bad]}] [expr {[llength $layer_bad] ? [join [lrange $layer_bad 0 4] {; }] : "every pin on a signal layer"}]

# South edge: the hub's order from west to east, bit 0 first, inside the
# middle half, alternating M5 and M7.
set south {}
set missing {}
foreach name $hub_order {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        lappend south $bterm
        continue
    }
    set bits {}
    foreach candidate [$block getBTerms] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [$candidate getName] -> base index] && $base eq $name} {
            lappend bits [list $index $candidate]
        }
    }
    if {![llength $bits]} {
        lappend missing $name
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend south [lindex $bit 1]
    }
}
set bad {}
if {[llength $missing]} {
    lappend bad "missing [join $missing {, }]"
}
set low [expr {[$die xMin] + [$die dx] / 4.0}]
set high [expr {[$die xMin] + 3.0 * [$die dx] / 4.0}]
set last_x -1
set last_layer ""
foreach bterm $south {
    set box [pin_box $bterm]
    if {$box eq ""} {
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set layer [[$box getTechLayer] getName]
    if {$x < $low || $x > $high} {
        lappend bad "[$bterm getName] outside the middle half"
    }
    if {$layer ni $south_layers} {
        lappend bad "[$bterm getName] on $layer"
    }
    if {$x <= $last_x} {
        lappend bad "[$bterm getName] out of the hub's order"
    }
    if {$layer eq $last_layer} {
        lappend bad "[$bterm getName] repeats $layer"
    }
    set last_x $x
    set last_layer $layer
}
check pins:south [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "[llength $south] pins in the hub's order, middle half, alternating M5 and M7"}]

# ROUTING LAYERS
set top_layer [$block getMaxRoutingLayer]
check routing [expr {$top_layer > 0 && $top_layer <= $top_signal_layer}] \
    [expr {$top_layer > 0 ? "database routes signals up to M$top_layer" : "database has no routing layers set"}]

# SCAN CHAINS
# A chain runs from scan_in[i] through SI and QN of each scan flop to
# scan_out[i]; buffers, inverters, lockup latches and the scan_out gate on
# the way are passed through, and no other logic.
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    lappend scan_flops $inst
    if {[$si getNet] ne "NULL"} {
        incr stitched
    }
}
if {![llength $scan_flops]} {
    result FAIL chains "no scan flops in $placed_file"
} elseif {!$stitched} {
    result "NOT CHECKED" chains "[llength $scan_flops] scan flops, none stitched yet: chain count and lengths are not checked"
} else {
    proc next_flops {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found [list pass [$output getNet]]
                    }
                }
            }
        }
        return $found
    }
    set lengths {}
    set visited [dict create]
    set bad {}
    for {set i 0} {$i < $target_chains} {incr i} {
        set port [$block findBTerm "scan_in\[$i\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend bad "scan_in\[$i\] missing"
            continue
        }
        set length 0
        set reached 0
        set frontier [list [$port getNet]]
        set seen_nets [dict create]
        set steps 0
        while {[llength $frontier] && $steps < 1000000} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            if {[dict exists $seen_nets [$net getName]]} {
                continue
            }
            dict set seen_nets [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$i\]"} {
                    set reached 1
                }
            }
            foreach hop [next_flops $net] {
                lassign $hop kind object
                if {$kind eq "pass"} {
                    lappend frontier $object
                } elseif {![dict exists $visited [$object getName]]} {
                    dict set visited [$object getName] $i
                    incr length
                    set out [$object findITerm QN]
                    if {[$out getNet] ne "NULL"} {
                        lappend frontier [$out getNet]
                    }
                }
            }
            incr steps
        }
        lappend lengths $length
        if {!$reached} {
            lappend bad "scan_out\[$i\] not reached from scan_in\[$i\]"
        }
    }
    set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
    if {$unchained} {
        lappend bad "$unchained scan flops on no chain"
    }
    if {[llength $lengths]} {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        if {$longest == 0 || ($longest - $shortest) > $chain_spread * $longest} {
            lappend bad "lengths $shortest to $longest"
        }
    }
    check chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad {; }] : "$target_chains chains of [join $lengths /]"}]
}

puts "$passed passed, $failed failed"
if {$unchecked} {
    puts "$unchecked not checked, listed above"
}
exit [expr {$failed > 0}]
