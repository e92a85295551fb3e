# WIRE TEXT
# A net's wire as the decoder reads it: one list per opcode, with layers,
# vias and rules by name.
proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    # The decoder's rectangle call takes output arguments, which Tcl cannot
    # pass, so patches are read from the raw encoding (opcode 14, then
    # three operands).
    set rects {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            set rect {}
            for {set k 0} {$k < 4} {incr k} {
                lappend rect [$wire getData [expr {$index + $k}]]
            }
            lappend rects $rect
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_PATH {
                lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_JUNCTION {
                lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_POINT {
                lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            } \
            $odb::dbWireDecoder_VIA {
                lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
            } \
            $odb::dbWireDecoder_RECT {
                set rects [lassign $rects rect]
                lappend ops [list rect {*}$rect]
            } \
            $odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
                lappend ops [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName] [$rule getWidth]]
            } \
            $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } \
            $odb::dbWireDecoder_BTERM {
                lappend ops [list bterm [[$decoder getBTerm] getName]]
            } \
            default {
                lappend ops [list opcode $op]
            }
    }
    return $ops
}

# WIRE REPLAY
# Builds a net's wire again from its text. Junction ids are mapped, since
# the encoder numbers them afresh.
proc replay_wire {net ops} {
    set block [$net getBlock]
    set tech [[$block getDb] getTech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    foreach op $ops {
        set args [lassign $op kind]
        switch $kind {
            path {
                lassign $args layer type
                $encoder newPath [$tech findLayer $layer] $type
            }
            junction {
                lassign $args old layer type
                $encoder newPath [dict get $junctions $old] $type
            }
            point {
                lassign $args old x y
                dict set junctions $old [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $args old x y ext
                dict set junctions $old [$encoder addPoint $x $y $ext]
            }
            tech_via {
                lassign $args old name
                set via [$tech findVia $name]
                if {$via eq "NULL"} {
                    error "no technology via $name for [$net getName]"
                }
                dict set junctions $old [$encoder addTechVia $via]
            }
            via {
                lassign $args old name
                set via [$block findVia $name]
                if {$via eq "NULL"} {
                    error "no block via $name for [$net getName]"
                }
                dict set junctions $old [$encoder addVia $via]
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                lassign $args inst_name pin
                $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $args 0]]
            }
            default {
                error "cannot replay $kind in the wire of [$net getName]"
            }
        }
    }
    $encoder end
}

# WIRE GEOMETRY
# A wire's shapes from its text: {rect LAYER xl yl xh yh} for each segment
# and patch, {via VIA x y} for each via. A segment reaches past each end by
# half its width, unless the point gives its own extension.
proc wire_geometry {block ops} {
    set tech [[$block getDb] getTech]
    set shapes {}
    set points [dict create]
    set last {}
    foreach op $ops {
        set args [lassign $op kind]
        switch $kind {
            path {
                set layer [$tech findLayer [lindex $args 0]]
                set width [$layer getWidth]
                set last {}
            }
            junction {
                set layer [$tech findLayer [lindex $args 1]]
                set width [$layer getWidth]
                set last [dict get $points [lindex $args 0]]
            }
            rule {
                set width [lindex $args 2]
            }
            point - point_ext {
                lassign $args id x y ext
                if {$kind eq "point"} {
                    set ext [expr {$width / 2}]
                }
                set here [list $x $y $ext]
                dict set points $id $here
                if {[llength $last]} {
                    lassign $last x0 y0 ext0
                    set half [expr {$width / 2}]
                    if {$y0 == $y} {
                        set ext_low [expr {$x0 < $x ? $ext0 : $ext}]
                        set ext_high [expr {$x0 < $x ? $ext : $ext0}]
                        lappend shapes [list rect [$layer getName] \
                            [expr {min($x0, $x) - $ext_low}] [expr {$y - $half}] \
                            [expr {max($x0, $x) + $ext_high}] [expr {$y + $width - $half}]]
                    } else {
                        set ext_low [expr {$y0 < $y ? $ext0 : $ext}]
                        set ext_high [expr {$y0 < $y ? $ext : $ext0}]
                        lappend shapes [list rect [$layer getName] \
                            [expr {$x - $half}] [expr {min($y0, $y) - $ext_low}] \
                            [expr {$x + $width - $half}] [expr {max($y0, $y) + $ext_high}]]
                    }
                }
                set last $here
            }
            tech_via - via {
                lassign $args id name
                lassign $last x y
                if {$kind eq "tech_via"} {
                    set via [$tech findVia $name]
                } else {
                    set via [$block findVia $name]
                }
                lappend shapes [list via $via $x $y]
                if {[$via getBottomLayer] eq $layer} {
                    set layer [$via getTopLayer]
                } else {
                    set layer [$via getBottomLayer]
                }
                set width [$layer getWidth]
                set last [list $x $y [expr {$width / 2}]]
                dict set points $id $last
            }
            rect {
                lassign $last x y
                lassign $args dx1 dy1 dx2 dy2
                lappend shapes [list rect [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                    [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
            iterm - bterm {}
            default {
                error "cannot read $kind in a wire"
            }
        }
    }
    return $shapes
}

# A via's metal boxes at its place, as {rect LAYER ...}.
proc via_metal {via x y} {
    set rects {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        lappend rects [list rect [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $rects
}

# Every metal rectangle of a net's wire, vias included.
proc wire_metal {net} {
    set block [$net getBlock]
    set rects {}
    foreach shape [wire_geometry $block [wire_text $net]] {
        if {[lindex $shape 0] eq "via"} {
            lappend rects {*}[via_metal {*}[lrange $shape 1 end]]
        } else {
            lappend rects $shape
        }
    }
    return $rects
}

# HELD WIRES AS SPECIAL WIRING
# Every segment and patch becomes a rectangle and every via a via box. A
# net with a non-default rule also gets its metal again, widened on every
# side by its rule's spacing over the layer's, so that the layer spacing
# which the router keeps to held wires gives the rule's spacing to the real
# ones.
proc rule_extra_spacing {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

proc hold_as_special {net} {
    set block [$net getBlock]
    set tech [[$block getDb] getTech]
    set shapes [wire_geometry $block [wire_text $net]]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    if {![llength $shapes]} {
        return
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set bloated {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via x y
            odb::dbSBox_create $swire $via $x $y NONE
            lappend bloated {*}[via_metal $via $x $y]
        } else {
            lassign $shape - layer_name xl yl xh yh
            odb::dbSBox_create $swire [$tech findLayer $layer_name] $xl $yl $xh $yh NONE
            lappend bloated $shape
        }
    }
    if {[$net getNonDefaultRule] eq "NULL"} {
        return
    }
    foreach shape $bloated {
        lassign $shape - layer_name xl yl xh yh
        set layer [$tech findLayer $layer_name]
        set extra [rule_extra_spacing $net $layer]
        if {$extra > 0} {
            odb::dbSBox_create $swire $layer [expr {$xl - $extra}] [expr {$yl - $extra}] \
                [expr {$xh + $extra}] [expr {$yh + $extra}] NONE
        }
    }
}

# CLOCK WIRES
# One line a clock net: its name and its wire text, sorted by name.
proc write_clock_wires {block file} {
    set channel [open $file w]
    set count 0
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
        if {[$net getSigType] eq "CLOCK"} {
            puts $channel [list [$net getName] [wire_text $net]]
            incr count
        }
    }
    close $channel
    return $count
}
