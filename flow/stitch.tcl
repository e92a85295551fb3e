# Sourced by place.tcl after legalization; needs $block and $scan_chains.

# SCAN FLOPS BY CLOCK
set clock_of_net [dict create]
foreach clock {clk_core clk_ctrl} {
    dict set clock_of_net [[[$block findBTerm $clock] getNet] getName] $clock
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![dict exists $clock_of_net [$clock_net getName]]} {
        error "scan flop [$inst getName] is not clocked straight from a clock port"
    }
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst [dict get $clock_of_net [$clock_net getName]] $x $y]
}
set flop_count [llength $scan_flops]

# CHAIN STRIPS
# Flops are cut into vertical strips of equal count from west to east,
# one chain each, so every chain is short and the lengths differ by at
# most one.
set scan_flops [lsort -integer -index 2 $scan_flops]
set base_length [expr {$flop_count / $scan_chains}]
set longer_chains [expr {$flop_count % $scan_chains}]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]

set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base_length + ($chain < $longer_chains)}]
    set strip [lrange $scan_flops $first [expr {$first + $length - 1}]]
    incr first $length

    # Each strip is walked south along its west half and back north along
    # its east half, so the chain starts and ends near the north pins.
    # Inside a band of two rows the direction alternates.
    set strip [lsort -integer -index 2 $strip]
    set half [expr {$length / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {south north} {
        set bands [dict create]
        foreach flop $part {
            dict lappend bands [expr {[lindex $flop 3] / (2 * $row_pitch)}] $flop
        }
        set band_keys [lsort -integer [dict keys $bands]]
        if {$direction eq "south"} {
            set band_keys [lreverse $band_keys]
        }
        set east 0
        foreach key $band_keys {
            set band [lsort -integer -index 2 [dict get $bands $key]]
            if {$east} {
                set band [lreverse $band]
            }
            set east [expr {!$east}]
            lappend order {*}$band
        }
    }

    # Flops on clk_ctrl go first, and one lockup latch on clk_ctrl hands
    # the chain over to clk_core, because a chain must not change clock
    # without one.
    set ctrl_part {}
    set core_part {}
    foreach flop $order {
        if {[lindex $flop 1] eq "clk_ctrl"} {
            lappend ctrl_part [lindex $flop 0]
        } else {
            lappend core_part [lindex $flop 0]
        }
    }
    dict set chain_parts $chain [list $ctrl_part $core_part]
}

# PORTS
# Chains are numbered by their port, and ports are taken west to east to
# match the strips.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

set scan_in_ports {}
set scan_out_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_in_ports [port_net $block "scan_in\[$chain\]"]
    lappend scan_out_ports [port_net $block "scan_out\[$chain\]"]
}

proc port_x {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set scan_in_west [lsort -command {apply {{a b} {expr {[port_x $a] - [port_x $b]}}}} $scan_in_ports]
set scan_out_west [lsort -command {apply {{a b} {expr {[port_x $a] - [port_x $b]}}}} $scan_out_ports]

# The RTL ties scan_out low through the port buffers; each buffer's
# input moves from the tie net to its chain's last flop.
set out_buffers {}
foreach bterm $scan_out_west {
    set driver {}
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "[$bterm getName] is not driven by a port buffer"
    }
    lappend out_buffers $driver
}

# STITCHING
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set clock_ctrl_net [[$block findBTerm clk_ctrl] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set lockups 0
set lengths {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [dict get $chain_parts $chain] ctrl_part core_part

    set in_bterm [lindex $scan_in_west $chain]
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$in_bterm getName]]
        $in_bterm connect $previous
    }

    set sequence $ctrl_part
    if {[llength $ctrl_part] && [llength $core_part]} {
        set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
        $lockup setLocation {*}[[lindex $ctrl_part end] getLocation]
        $lockup setPlacementStatus PLACED
        [$lockup findITerm CLK] connect $clock_ctrl_net
        lappend sequence $lockup
        incr lockups
    }
    lappend sequence {*}$core_part

    foreach inst $sequence {
        if {[[$inst getMaster] getName] eq [$lockup_master getName]} {
            [$inst findITerm D] connect $previous
            set previous [odb::dbNet_create $block "[$inst getName]_q"]
            [$inst findITerm Q] connect $previous
            continue
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Outside shift the chain's last flop holds no reset value, so the
    # port is gated with scan_en and reads 0, as the RTL's tie did.
    set out_bterm [lindex $scan_out_west $chain]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    $gate setLocation {*}[[lindex $sequence end] getLocation]
    $gate setPlacementStatus PLACED
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    set buffer_input [[lindex $out_buffers $chain] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $gated
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        odb::dbInst_destroy $tie_cell
    }

    lappend lengths [expr {[llength $ctrl_part] + [llength $core_part]}]
    puts [format "Scan: chain %2d from %s to %s, %d flops (%d on clk_ctrl)" $chain \
        [$in_bterm getName] [$out_bterm getName] [lindex $lengths end] [llength $ctrl_part]]
}

set lengths [lsort -integer $lengths]
puts [format "Scan: %d flops in %d chains of %d to %d, %d lockup latches" \
    $flop_count $scan_chains [lindex $lengths 0] [lindex $lengths end] $lockups]
