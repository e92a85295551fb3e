read_db $::env(IMAGE_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(IMAGE_SHAPES) w]

proc box_words {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "dbu $dbu"
puts $out "die [box_words [$block getDieArea]]"
puts $out "core [box_words [$block getCoreArea]]"

# INSTANCES
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $master]} {
        set kind tap
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        set kind flop
    } elseif {[string match *_SL $master]} {
        set kind slvt
    } else {
        set kind cell
    }
    puts $out "$kind [box_words [$inst getBBox]]"
}

# BLOCKAGES AND PINS
foreach blockage [$block getBlockages] {
    puts $out "blockage [box_words [$blockage getBBox]]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set xc [expr {([$box xMin] + [$box xMax]) / 2}]
            set yc [expr {([$box yMin] + [$box yMax]) / 2}]
            set half [expr {$dbu / 2}]
            puts $out "pin [expr {$xc - $half}] [expr {$yc - $half}] [expr {$xc + $half}] [expr {$yc + $half}]"
        }
    }
}
close $out
