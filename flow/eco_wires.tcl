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

# HELD WIRES AS SPECIAL WIRING
# Every segment becomes a rectangle, extended by half its width at each
# end unless the point gives its own extension, and every via a via box.
proc hold_as_special {net} {
    set block [$net getBlock]
    set tech [[$block getDb] getTech]
    set ops [wire_text $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    if {![llength $ops]} {
        return
    }
    set swire [odb::dbSWire_create $net ROUTED]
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
                        set xl [expr {min($x0, $x)}]
                        set xh [expr {max($x0, $x)}]
                        set ext_low [expr {$x0 < $x ? $ext0 : $ext}]
                        set ext_high [expr {$x0 < $x ? $ext : $ext0}]
                        odb::dbSBox_create $swire $layer [expr {$xl - $ext_low}] [expr {$y - $half}] \
                            [expr {$xh + $ext_high}] [expr {$y + $width - $half}] NONE
                    } else {
                        set yl [expr {min($y0, $y)}]
                        set yh [expr {max($y0, $y)}]
                        set ext_low [expr {$y0 < $y ? $ext0 : $ext}]
                        set ext_high [expr {$y0 < $y ? $ext : $ext0}]
                        odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$yl - $ext_low}] \
                            [expr {$x + $width - $half}] [expr {$yh + $ext_high}] NONE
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
                odb::dbSBox_create $swire $via $x $y NONE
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
                odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
            }
            default {
                error "cannot hold $kind in the wire of [$net getName]"
            }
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
