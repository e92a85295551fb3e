set ::clock_tree_built 1
set ::flow_corners {ss SS tt TT ff FF}
read_db $::env(ECO_INPUT)
source $::env(PTW_ROOT)/flow/load.tcl
source $root/flow/eco_wires.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set eco_dir $build/eco
set hold_margin 3.0                      ;# ps
set setup_target 20.0                    ;# ps at SS
set slew_target 0.9                      ;# of the limit, on resized and buffered nets

# EXTRACTED PARASITICS
foreach scene {ss tt ff} {
    read_spef -corner $scene $::env(ECO_SPEF)
}
report_parasitic_annotation

# The routed clock wires, before any round touches them.
if {$round == 1} {
    puts "ECO: [write_clock_wires $block $eco_dir/clock_wires_route.txt] clock nets written"
}

# FAILING ENDPOINTS AND NETS
# Hold in every mode at every corner that sign-off holds (SS, TT, FF),
# slew and capacitance at SS. Slacks are in seconds, the margin in ps.
proc hold_endpoints {margin} {
    set pins [dict create]
    foreach sdc {ptw_shift ptw_bist ptw_func} {
        read_sdc $::root/flow/sdc/$sdc.sdc
        set_propagated_clock [all_clocks]
        foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                              -group_path_count 1000 -endpoint_path_count 1] {
            set name [get_full_name [$path_end pin]]
            set slack [expr {[$path_end slack] * 1e12}]
            if {![dict exists $pins $name] || $slack < [dict get $pins $name]} {
                dict set pins $name $slack
            }
        }
        foreach scene {ss tt ff} {
            set ::worst_hold($sdc,$scene) [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        }
    }
    return $pins
}

proc electrical_nets {} {
    set nets [dict create]
    foreach check {-max_slew -max_capacitance} {
        sta::redirect_string_begin
        report_check_types $check -violators -corner ss -digits 1
        set report [sta::redirect_string_end]
        foreach line [split $report \n] {
            if {[string match *VIOLATED* $line]} {
                set pin [get_pins -quiet [lindex $line 0]]
                if {[llength $pin]} {
                    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
                }
            }
        }
    }
    return [dict keys $nets]
}

proc timing_summary {title} {
    set lines [list "== $title"]
    foreach scene {ss tt ff} {
        foreach check {max min} {
            lappend lines [format "func %s %s wns %.1f tns %.1f" $scene $check \
                [expr {[sta::worst_slack_scene $scene $check] * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]]
        }
    }
    foreach sdc {ptw_shift ptw_bist} {
        foreach scene {ss tt ff} {
            lappend lines [format "%s %s min wns %.1f" $sdc $scene $::worst_hold($sdc,$scene)]
        }
    }
    lappend lines "max slew violations [sta::max_slew_violation_count]"
    lappend lines "max capacitance violations [sta::max_capacitance_violation_count]"
    return [join $lines \n]
}

proc setup_ends {target} {
    return [find_timing_paths -path_delay max -corner ss -slack_max $target \
                -group_path_count 1000 -endpoint_path_count 1]
}

set holds [hold_endpoints $hold_margin]
set summary [timing_summary "round $round, before repair"]
puts $summary
set electrical [electrical_nets]
set setups [llength [setup_ends $setup_target]]
puts "ECO: [dict size $holds] hold endpoints under $hold_margin ps, [llength $electrical] nets over a slew or capacitance limit,\
    $setups setup endpoints under $setup_target ps at SS"
dict for {pin slack} $holds {
    puts [format "ECO: hold %-70s %6.1f ps" $pin $slack]
}
foreach net $electrical {
    puts "ECO: electrical $net"
}
if {![dict size $holds] && ![llength $electrical] && !$setups} {
    set channel [open $eco_dir/round${round}_status.txt w]
    puts $channel "clean"
    close $channel
    exit
}

# SNAPSHOT
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

proc flavor_master {master_name from to} {
    if {![regexp "^(.+)_ASAP7_75t_$from\$" $master_name -> base]} {
        return ""
    }
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
    if {$master eq "NULL"} {
        return ""
    }
    return [$master getName]
}

proc layout_of {master_name} {
    regsub {_ASAP7_75t_\w+$} $master_name {} base
    return $base
}

# SETUP
# Run R9 lost setup from global route to extraction on the macro address
# paths (-13.7 ps at SS on u_upper_data_ram_1 addr_in[7]). Endpoints under
# the target take threshold swaps only (LVT to SLVT), which keep every
# wire, since the flavours share one layout. They run before new nets
# are timed on the placement estimate, so that every net keeps its
# extracted parasitics.
# repair_timing's own swap stopped with a segmentation fault in the
# global router's callback here, so each swap is tried with replace_cell:
# on the worst endpoint's path, the LVT cell whose SLVT flavour gains the
# most slack is kept, until every endpoint meets the target or no swap
# gains.
proc ss_slack {pin} {
    set path_end [lindex [find_timing_paths -path_delay max -corner ss -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    return [sta::format_time [$path_end slack] 3]
}

# A swap that leaves a hold path through the cell under 10 ps is not
# taken, since a hold buffer at a macro pin would give the setup back.
set setup_hold_floor 10.0
set setup_swaps 0
set setup_start [sta::format_time [sta::worst_slack_cmd max] 3]
for {set step 0} {$setups && $step < 60} {incr step} {
    set path_end [lindex [setup_ends $setup_target] 0]
    if {$path_end eq ""} {
        break
    }
    set endpoint [$path_end pin]
    set slack [sta::format_time [$path_end slack] 3]
    set best ""
    set best_gain 0.05
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set output [[sta::sta_to_db_pin $pin] getNet]
        if {[$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
                || $output eq "NULL" || [$output getSigType] eq "CLOCK"} {
            continue
        }
        set master [[$inst getMaster] getName]
        set faster [flavor_master $master L SL]
        if {$faster eq ""} {
            continue
        }
        replace_cell [$inst getName] $faster
        set gain [expr {[ss_slack $endpoint] - $slack}]
        set hold_path [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
        set hold_after [expr {$hold_path eq "" ? 1e6 : [sta::format_time [$hold_path slack] 3]}]
        replace_cell [$inst getName] $master
        if {$gain > $best_gain && $hold_after >= $setup_hold_floor} {
            set best_gain $gain
            set best [list $inst $master $faster]
        }
    }
    if {$best eq ""} {
        puts "ECO: no swap gains on the path to [get_full_name $endpoint]"
        break
    }
    lassign $best inst master faster
    replace_cell [$inst getName] $faster
    incr setup_swaps
    puts [format "ECO: %s %s -> %s for setup, %s at %.1f ps" [$inst getName] $master $faster \
        [get_full_name $endpoint] [ss_slack $endpoint]]
}
if {$setups} {
    puts [format "ECO: %d setup swaps, setup %.1f to %.1f ps at SS, %d endpoints left under %.0f ps" $setup_swaps \
        $setup_start [sta::format_time [sta::worst_slack_cmd max] 3] [llength [setup_ends $setup_target]] $setup_target]
    set holds [hold_endpoints $hold_margin]
}

# New and rerouted nets are timed on the placement estimate of load.tcl,
# and every other net keeps its extracted parasitics. A resized driver keeps
# its net's extracted wire.
est::set_parasitics_src placement

# SLEW AND CAPACITANCE
# The driver of each failing net goes up in drive within its own family
# and threshold until the net's worst pin is below 90% of its limit, so
# that the reroute has some room. A driver without a larger size (a scan
# flop, XOR2x2) gets a buffer after it.
proc net_ratio {net} {
    set worst 0.0
    foreach check {-max_slew -max_capacitance} {
        sta::redirect_string_begin
        report_check_types $check -corner ss -digits 2 -net $net
        set report [sta::redirect_string_end]
        foreach line [split $report \n] {
            if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*\((VIOLATED|MET)\)} $line -> limit value]} {
                set worst [expr {max($worst, $value / $limit)}]
            }
        }
    }
    return $worst
}

proc dont_use {name} {
    foreach pattern $::env(FLOW_DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc larger_masters {master_name} {
    if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master_name -> family size suffix vt]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {[regexp "^${family}x(\\d+)f?_ASAP7_75t_$vt\$" $name -> other] && $other > $size
            && ![dont_use $name]} {
            lappend sizes [list $other $name]
        }
    }
    set masters {}
    foreach entry [lsort -integer -index 0 $sizes] {
        if {[lindex $entry 1] ni $masters} {
            lappend masters [lindex $entry 1]
        }
    }
    return $masters
}

# THRESHOLD SWAPS
# The flavours of a cell share one layout, so a swap keeps every wire. A
# failing net's driver first goes to SLVT, and a hold path's buffers go one
# flavour slower, SLVT to LVT and LVT to RVT. RVT is kept out of every
# other repair, and is used here only where it keeps the route as it is.

set swapped 0
set resized 0
set buffered 0
foreach net_name $electrical {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        puts "ECO: $net_name has no single driving pin, left as it is"
        continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set start [[$inst getMaster] getName]
    set faster [flavor_master $start L SL]
    if {$faster ne ""} {
        replace_cell [$inst getName] $faster
        incr swapped
        puts [format "ECO: %s %s -> %s, worst pin at %.2f of its limit" [$inst getName] $start $faster [net_ratio $net]]
        set start $faster
    }
    set ratio [net_ratio $net]
    foreach master [larger_masters $start] {
        if {$ratio < $slew_target} {
            break
        }
        replace_cell [$inst getName] $master
        set ratio [net_ratio $net]
    }
    if {[[$inst getMaster] getName] ne $start} {
        incr resized
        puts [format "ECO: %s %s -> %s, worst pin at %.2f of its limit" [$inst getName] $start [[$inst getMaster] getName] $ratio]
    }
    if {$ratio >= $slew_target} {
        set name eco_slew_[incr buffered]
        insert_buffer -net $net_name -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $name -net_name ${name}_net
        puts [format "ECO: %s buffered after %s, worst pin at %.2f of its limit" $net_name [$inst getName] [net_ratio $net]]
    }
}

# HOLD
# One delay buffer before each failing endpoint, placed beside it, and a
# second pass for any that the first left under the margin. A macro pin's
# buffer stands beside the net's driver instead, since the band along the
# macro edge carries the macro's pin escapes and has no room (DPL-0036 on
# two buffers at 6 um from the context macro).
proc driver_location {pin} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set box [[sta::sta_to_db_pin $driver] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc hold_slack {pin} {
    set slack 1e30
    foreach scene {ss tt ff} {
        foreach path_end [find_timing_paths -path_delay min -corner $scene -to $pin -group_path_count 1 -endpoint_path_count 1] {
            set slack [expr {min($slack, [sta::format_time [$path_end slack] 3])}]
        }
    }
    return $slack
}

set setup_floor [expr {min($setup_target, [sta::format_time [sta::worst_slack_cmd max] 3])}]
dict for {pin_name slack} $holds {
    set pin [get_pins $pin_name]
    set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    foreach path_pin [lrange [lreverse [lmap ref [[$path_end path] pins] {get_full_name $ref}]] 1 end] {
        if {$slack >= $hold_margin} {
            break
        }
        set cell [get_cells -quiet -of_objects [get_pins -quiet $path_pin]]
        if {$cell eq ""} {
            continue
        }
        if {[[sta::sta_to_db_inst $cell] findITerm CLK] ne "NULL"} {
            break
        }
        if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set output [[$inst findITerm Y] getNet]
        if {[$inst isDoNotTouch] || $output eq "NULL" || [$output getSigType] eq "CLOCK"} {
            continue
        }
        set master [[$inst getMaster] getName]
        foreach {from to} {SL L L R} {
            set slower [flavor_master $master $from $to]
            if {$slower eq ""} {
                continue
            }
            replace_cell [$inst getName] $slower
            if {[sta::format_time [sta::worst_slack_cmd max] 3] < $setup_floor} {
                replace_cell [$inst getName] $master
                break
            }
            incr swapped
            set slack [hold_slack $pin]
            puts [format "ECO: %s %s -> %s, %s hold at %.1f ps" [$inst getName] $master $slower $pin_name $slack]
            break
        }
    }
}
set holds [hold_endpoints $hold_margin]
puts "ECO: after threshold swaps, [dict size $holds] hold endpoints under $hold_margin ps"

set hold_buffers 0
for {set pass 1} {$pass <= 2 && [dict size $holds]} {incr pass} {
    dict for {pin_name slack} $holds {
        set pin [get_pins $pin_name]
        set name eco_hold_[incr hold_buffers]
        set options {}
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            set options [list -location [driver_location $pin]]
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name $name -net_name ${name}_net {*}$options
    }
    set holds [hold_endpoints $hold_margin]
    puts "ECO: hold pass $pass, [dict size $holds] endpoints left under $hold_margin ps"
}

# The scan hops and macro address paths must keep their setup room.
set summary_after [timing_summary "round $round, after repair (new nets on the placement estimate)"]
puts $summary_after
set channel [open $build/reports/eco_repair_$round.rpt w]
puts $channel $summary
puts $channel $summary_after
puts $channel "threshold swaps $swapped, resized $resized, slew buffers $buffered, hold buffers $hold_buffers, setup swaps $setup_swaps"
close $channel

# LEGALIZATION
# Only new and resized cells move. They keep 6 um from every macro, where
# E1's new buffers met the pin escapes, and two sites from their
# neighbours, whose pins an abutting cell blocked in E2.
remove_fillers

set changed [dict create]
set locked {}
set movable {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        set move 0
    } else {
        dict set changed $name $inst
        set move [expr {![dict exists $before $name] || [layout_of [lindex [dict get $before $name] 0]] ne [layout_of [lindex $state 0]]}]
    }
    if {$move} {
        lappend movable $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set keepouts {}
set gap [ord::microns_to_dbu 6.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [odb::dbBlockage_create $block [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
            [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    }
}
set_placement_padding -instances [lmap inst $movable {get_cells [$inst getName]}] -left 2 -right 2
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose
foreach inst $movable {
    set box [$inst getBBox]
    puts [format "ECO: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# FILL
set fill_cells {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# NETS TO ROUTE
# Every net of a new or moved cell, and the old and new net of any pin
# that changed net. A threshold swap in place keeps its wires, since the
# flavours share one layout.
set touched [dict create]
set added 0
dict for {name inst} $changed {
    set nets {}
    if {![dict exists $before $name]} {
        incr added
        set same_cell 0
    } else {
        lassign [dict get $before $name] master location pins
        regsub {_ASAP7_75t_\w+$} $master {} old_base
        regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} new_base
        set same_cell [expr {$old_base eq $new_base && $location eq [$inst getLocation]}]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$same_cell && [dict exists $pins $pin]} {
            if {[dict get $pins $pin] eq [$net getName]} {
                continue
            }
            set old_net [$block findNet [dict get $pins $pin]]
            if {$old_net ne "NULL"} {
                lappend nets $old_net
            }
        }
        lappend nets $net
    }
    foreach net $nets {
        if {![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        error "ECO would reroute clock net [$net getName]"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $changed] cells changed ($added new), [dict size $touched] nets to route"

set channel [open $eco_dir/round${round}_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $eco_dir/round${round}_status.txt w]
puts $channel "repaired [dict size $changed] [dict size $touched]"
close $channel

write_db $eco_dir/round$round.odb
write_def $eco_dir/round$round.def
