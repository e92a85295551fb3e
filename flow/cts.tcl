read_db $::env(FLOW_BUILD)/5_place.odb
source $::env(PTW_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/reports

# PORT BUFFERS
# Synthesis left a few ports wired straight to logic (the readies gated by
# their reset, and some inputs). Every port gets a buffer of its own.
buffer_ports -inputs -outputs
detailed_placement

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked
# well before the registers. Their clock pins leave the net for the build
# and are hung on the register tree afterwards.
set core_clock_net [[$block findBTerm clk_core] getNet]
set macro_clock_pins {}
foreach iterm [$core_clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
set core_sinks [dict create]
foreach iterm [$core_clock_net getITerms] {
    dict set core_sinks [[$iterm getInst] getName] 1
}
puts "CTS: [llength $macro_clock_pins] macro clock pins set aside"

# CLOCK TOP LEVEL
# The clock pins sit at the south end of the west edge, under the context
# pair, which stands between them and most of the registers. A port buffer
# beside the pin drives the trunk east through the band under the pair to
# a repeater past its east side, which feeds the root of the east tree.
# The trunk also feeds the roots of three small trees that stay clear of
# the pair: west of it, in the band under it, and in the band over it,
# whose root stands at the pair's north-west corner so that its feed runs
# up the west side. No top-level net crosses a macro, and the builder
# makes the trees under the four roots.
proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# A point inside a macro or a pin channel, or within 3 um of one, goes out
# over the nearest edge.
proc clear_of_macros {x y} {
    set margin 3000
    foreach box [macro_boxes] {
        lassign $box left bottom right top
        set left [expr {$left - $margin}]
        set bottom [expr {$bottom - $margin}]
        set right [expr {$right + $margin}]
        set top [expr {$top + $margin}]
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

proc place_clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

set context_west 1e12
set context_east 0
set context_bottom 1e12
set context_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_ctx_ram_* [$inst getName]]} {
        set box [$inst getBBox]
        set context_west [expr {min($context_west, [$box xMin])}]
        set context_east [expr {max($context_east, [$box xMax])}]
        set context_bottom [expr {min($context_bottom, [$box yMin])}]
        set context_top [expr {max($context_top, [$box yMax])}]
    }
}

proc clock_branch {x y} {
    global context_west context_east context_bottom context_top
    if {$x < $context_west} {
        return west
    } elseif {$x >= $context_east} {
        return east
    } elseif {$y < ($context_bottom + $context_top) / 2} {
        return south
    }
    return north
}

set branches {west south north east}
set branch_of [dict create]
set branch_sinks [dict create]
set branch_sums [dict create]
foreach branch $branches {
    dict set branch_sinks $branch {}
    dict set branch_sums $branch {0 0}
}
foreach iterm [$core_clock_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set branch [clock_branch $x $y]
    dict lappend branch_sinks $branch $iterm
    dict set branch_of [[$iterm getInst] getName] $branch
    lassign [dict get $branch_sums $branch] sum_x sum_y
    dict set branch_sums $branch [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

set core_pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set pin_y [expr {([$core_pin_box yMin] + [$core_pin_box yMax]) / 2}]
set port_buffer [place_clock_buffer clock_core_port_buffer BUFx16f_ASAP7_75t_L [expr {[$core_pin_box xMax] + 2000}] $pin_y]
set trunk_net [clock_net clock_core_trunk]
[$port_buffer findITerm A] connect $core_clock_net
[$port_buffer findITerm Y] connect $trunk_net

set repeater [place_clock_buffer clock_core_trunk_buffer BUFx16f_ASAP7_75t_L [expr {$context_east + 6000}] $pin_y]
set feed_net [clock_net clock_core_feed_east]
[$repeater findITerm A] connect $trunk_net
[$repeater findITerm Y] connect $feed_net

set branch_root [dict create]
set root_place [dict create]
foreach branch $branches {
    set sinks [dict get $branch_sinks $branch]
    if {![llength $sinks]} {
        error "no clk_core registers on the $branch branch"
    }
    lassign [dict get $branch_sums $branch] sum_x sum_y
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    if {$branch eq "north"} {
        set x [expr {$context_west - 4000}]
    }
    lassign [clear_of_macros $x $y] x y
    set root_buffer [place_clock_buffer clock_core_root_$branch BUFx16f_ASAP7_75t_L $x $y]
    set net [clock_net clock_core_$branch]
    [$root_buffer findITerm A] connect [expr {$branch eq "east" ? $feed_net : $trunk_net}]
    [$root_buffer findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    dict set branch_root $branch $root_buffer
    dict set root_place $branch [list $x $y]
    puts [format "CTS: clk_core %s branch, %d registers, root at (%.1f, %.1f) um" \
        $branch [llength $sinks] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# The trunk and the feed carry no other load, and repair must not buffer them.
foreach net [list $trunk_net $feed_net] {
    $net setDoNotTouch 1
}
detailed_placement

# TREES
# BUFx12 on M5 keeps the insertion delay near 300 ps at this size. Leaf
# clusters of at most 20 registers within 40 um keep every leaf net short.
set ctrl_net [[$block findBTerm clk_ctrl] getNet]
clock_tree_synthesis -clk_nets [list clock_core_west clock_core_south clock_core_north clock_core_east [$ctrl_net getName]] \
    -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -balance_levels -dont_use_dummy_load -no_obstruction_aware

# The builder moves each root beside the first buffer of its tree. The
# root over the pair goes back to the pair's north-west corner, or the
# trunk would reach it straight up the context channel.
lassign [dict get $root_place north] x y
[dict get $branch_root north] setLocation [expr {round($x)}] [expr {round($y)}]

# TREE BUFFERS AT THEIR LOADS
# The builder builds no sink clusters under a small tree: clk_ctrl (177
# registers, its sink region 207 um wide) got none, and on run R11 the four
# leaves of clk_ctrl's east registers, round (203, 56) um, stood at
# (125, 34) um: their 29 clock pins were on 75 um or more of leaf wire and
# read up to 93.9 ps at TT, against the 60 ps limit. Every builder buffer that clocks registers and whose loads'
# centre lies more than 10 um from it is therefore moved to that centre,
# clear of the macros, and so is each buffer above a moved one, by the
# same rule, so that the levels above follow their loads. Buffers above
# leaves that stay where the builder put them are not moved.
proc tree_loads {inst} {
    set loads {}
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc builder_buffer {inst} {
    expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

proc tree_depth {inst} {
    if {[dict exists $::tree_depths $inst]} {
        return [dict get $::tree_depths $inst]
    }
    set depth 0
    foreach iterm [tree_loads $inst] {
        set load [$iterm getInst]
        if {[builder_buffer $load]} {
            set depth [expr {max($depth, [tree_depth $load] + 1)}]
        }
    }
    dict set ::tree_depths $inst $depth
    return $depth
}

proc recentre_tree_buffers {limit} {
    set ::tree_depths [dict create]
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[builder_buffer $inst] && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
            lappend buffers [list [tree_depth $inst] $inst]
        }
    }
    set moved 0
    set moved_set [dict create]
    foreach entry [lsort -integer -index 0 $buffers] {
        lassign $entry depth inst
        set loads [tree_loads $inst]
        if {![llength $loads]} {
            continue
        }
        if {$depth > 0} {
            set follows 0
            foreach iterm $loads {
                if {[dict exists $moved_set [$iterm getInst]]} {
                    set follows 1
                }
            }
            if {!$follows} {
                continue
            }
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set master [$inst getMaster]
        set x [expr {$sum_x / [llength $loads] - [$master getWidth] / 2.0}]
        set y [expr {$sum_y / [llength $loads] - [$master getHeight] / 2.0}]
        lassign [$inst getLocation] old_x old_y
        set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
        if {$distance <= $limit * 1000} {
            continue
        }
        # A point pushed out of one macro can land in the blockage beside
        # it (the channel between the context pair), so the push repeats.
        for {set push 0} {$push < 4} {incr push} {
            lassign [clear_of_macros $x $y] new_x new_y
            if {$new_x == $x && $new_y == $y} {
                break
            }
            set x $new_x
            set y $new_y
        }
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus $status
        puts [format "CTS: %s (level %d above the registers, %d loads) moved from (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um from its loads' centre" \
            [$inst getName] $depth [llength $loads] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}]]
        dict set moved_set $inst 1
        incr moved
    }
    puts "CTS: $moved tree buffers moved to their loads' centre"
}
recentre_tree_buffers 10

# MACRO CLOCK BUFFERS
# Each macro clock pin gets a buffer of the leaf size beside it, fed from
# the net one level above a leaf that clocks the registers launching into
# or capturing from that pin, the nearest such leaf. The pin then hangs on
# its own registers' tree, whose delay stages it shares. The registers are
# traced from the data pins that the pin's own timing arcs reach.
proc macro_registers {pin} {
    set data_in {}
    set data_out {}
    set arcs [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$arcs has_next]} {
        set arc [$arcs next]
        switch -- [$arc role] {
            setup {
                lappend data_in [$arc to_pin]
            }
            "Reg Clk to Q" {
                lappend data_out [$arc to_pin]
            }
        }
    }
    $arcs finish
    set related {}
    if {[llength $data_in]} {
        lappend related {*}[get_fanin -to [lsort -unique $data_in] -startpoints_only -flat]
    }
    if {[llength $data_out]} {
        lappend related {*}[get_fanout -from [lsort -unique $data_out] -endpoints_only -flat]
    }
    set names {}
    foreach other $related {
        if {[$other instance] ne "NULL" && ![$other is_top_level_port]} {
            dict set names [[sta::sta_to_db_inst [$other instance]] getName] 1
        }
    }
    return [dict keys $names]
}

set leaves {}
set leaf_of [dict create]
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output_net [[$inst findITerm Y] getNet]
    set input_net [[$inst findITerm A] getNet]
    if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK" || [llength [$input_net getBTerms]]} {
        continue
    }
    set leaf 0
    foreach load [$output_net getITerms] {
        set name [[$load getInst] getName]
        if {[dict exists $core_sinks $name]} {
            dict set leaf_of $name $inst
            set leaf 1
        }
    }
    if {$leaf} {
        lappend leaves $inst
    }
}
if {![llength $leaves]} {
    error "no leaf buffers found on the clk_core tree"
}

set macro_buffers {}
set index 0
foreach iterm $macro_clock_pins {
    set macro [$iterm getInst]
    set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
    set pin_box [$iterm getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set registers [macro_registers [get_pins $pin_name]]
    set own_leaves [dict create]
    foreach name $registers {
        if {[dict exists $leaf_of $name]} {
            dict incr own_leaves [dict get $leaf_of $name]
        }
    }
    set candidates [expr {[dict size $own_leaves] ? [dict keys $own_leaves] : $leaves}]

    set nearest ""
    set best 0
    foreach leaf $candidates {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }

    set feed [[$nearest findITerm A] getNet]
    foreach driver [$feed getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set upper_net [[[$driver getInst] findITerm A] getNet]
            if {[$upper_net getSigType] eq "CLOCK" && ![llength [$upper_net getBTerms]]} {
                set feed $upper_net
            }
        }
    }

    set master [$nearest getMaster]
    set buffer [odb::dbInst_create $block $master "clock_macro_buffer_$index"]
    set net [odb::dbNet_create $block "clock_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set macro_box [$macro getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - [$master getWidth] - 200}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + 200}]
    }
    $buffer setLocation $buffer_x [expr {$pin_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $pin_name $buffer $registers]
    puts [format "CTS: %s fed beside the pin from %s, above %s, %.1f um away; %d registers, %d on %d leaves" \
        $pin_name [$feed getName] [$nearest getName] [expr {$best / 1000.0}] [llength $registers] \
        [tcl::mathop::+ 0 {*}[dict values $own_leaves]] [dict size $own_leaves]]
    incr index
}
detailed_placement

# CLOCK BALANCE
# Every path between the clocks is timed at 1 ns, and the four clk_core
# trees meet on many paths, so each tree is delayed at its root until its
# registers arrive, on average, with the latest one.
set ::clock_tree_built 1
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set ctrl_loads [$ctrl_net getITerms]
if {[llength $ctrl_loads] != 1} {
    error "clk_ctrl drives [llength $ctrl_loads] pins after the tree, not its root buffer alone"
}
set branch_entry [dict create ctrl [lindex $ctrl_loads 0]]
set stage_count [dict create ctrl 0]
set stage_delay [dict create ctrl 20.0]
set stage_delay_ff [dict create ctrl 12.0]
foreach branch $branches {
    dict set branch_entry $branch [[dict get $branch_root $branch] findITerm A]
    dict set stage_count $branch 0
    dict set stage_delay $branch 20.0
    dict set stage_delay_ff $branch 12.0
}

proc branch_latencies {} {
    global branches branch_of means_ff
    set sums [dict create ctrl {0 0 0}]
    foreach branch $branches {
        dict set sums $branch {0 0 0}
    }
    foreach clock {clk_core clk_ctrl} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            if {$clock eq "clk_ctrl"} {
                set branch ctrl
            } else {
                set branch [dict get $branch_of [[sta::sta_to_db_inst [$pin instance]] getName]]
            }
            lassign [dict get $sums $branch] total total_ff count
            dict set sums $branch [list [expr {$total + [dict get $corners ss]}] \
                [expr {$total_ff + [dict get $corners ff]}] [expr {$count + 1}]]
        }
    }
    set means [dict create]
    set means_ff [dict create]
    dict for {branch sum} $sums {
        lassign $sum total total_ff count
        if {!$count} {
            error "no registers on the $branch clock branch"
        }
        dict set means $branch [sta::time_sta_ui [expr {$total / $count}]]
        dict set means_ff $branch [sta::time_sta_ui [expr {$total_ff / $count}]]
    }
    return $means
}

# A stage goes in just ahead of the branch's root, so the last one added
# is the first taken off.
proc add_stage {branch} {
    global branch_entry stage_count
    set entry [dict get $branch_entry $branch]
    set index [dict get $stage_count $branch]
    set input_net [$entry getNet]
    set net [clock_net clock_delay_${branch}_$index]
    lassign [[$entry getInst] getLocation] x y
    set stage [place_clock_buffer clock_delay_buffer_${branch}_$index BUFx4_ASAP7_75t_L \
        [expr {$x - 1000}] [expr {$y + ($index + 1) * 270}]]
    set kept [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    $entry disconnect
    $entry connect $net
    [$stage findITerm A] connect $input_net
    [$stage findITerm Y] connect $net
    $input_net setDoNotTouch $kept
    dict incr stage_count $branch
}

proc remove_stage {branch} {
    global branch_entry stage_count
    set entry [dict get $branch_entry $branch]
    set index [expr {[dict get $stage_count $branch] - 1}]
    set stage [[ord::get_db_block] findInst clock_delay_buffer_${branch}_$index]
    set net [$entry getNet]
    set input_net [[$stage findITerm A] getNet]
    set kept [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    $entry disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    $entry connect $input_net
    $input_net setDoNotTouch $kept
    dict incr stage_count $branch -1
}

# Each branch's delay without stages is estimated from its present means,
# and the latest branch at SS is the target. A stage is a cell, so it
# shrinks more than wire from SS to FF, and a staged branch reaches the
# target at SS and arrives early at FF (review row C3). Each branch
# therefore takes the stage count that brings the larger of its two
# offsets from the target lowest.
proc balance_branches {means} {
    global stage_count stage_delay stage_delay_ff means_ff
    set bare [dict create]
    set bare_ff [dict create]
    dict for {branch mean} $means {
        set count [dict get $stage_count $branch]
        dict set bare $branch [expr {$mean - $count * [dict get $stage_delay $branch]}]
        dict set bare_ff $branch [expr {[dict get $means_ff $branch] - $count * [dict get $stage_delay_ff $branch]}]
    }
    set target [tcl::mathfunc::max {*}[dict values $bare]]
    set target_ff [dict get $bare_ff [lindex [lsort -stride 2 -index 1 -real -decreasing $bare] 0]]
    set changed 0
    dict for {branch delay} $bare {
        set delay_ff [dict get $bare_ff $branch]
        set want 0
        set best 1e9
        for {set count 0} {$count <= 20} {incr count} {
            set offset [expr {max(abs($delay + $count * [dict get $stage_delay $branch] - $target),
                abs($delay_ff + $count * [dict get $stage_delay_ff $branch] - $target_ff))}]
            if {$offset < $best} {
                set best $offset
                set want $count
            }
        }
        while {[dict get $stage_count $branch] < $want} {
            add_stage $branch
            set changed 1
        }
        while {[dict get $stage_count $branch] > $want} {
            remove_stage $branch
            set changed 1
        }
    }
    return $changed
}

# The arrival at each root's input splits a branch's latency into what
# comes before its tree and what the tree adds.
proc report_branches {label means} {
    global stage_count stage_delay branch_entry
    set line "CTS: $label, mean latency at SS (FF)"
    dict for {branch mean} $means {
        set entry [dict get $branch_entry $branch]
        set pin [get_pins [[$entry getInst] getName]/[[$entry getMTerm] getName]]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set root_arrival [sta::time_sta_ui [dict get [lindex [dict values $arrivals] 0] ss]]
        append line [format ", %s %.1f (%.1f) ps (root input %.1f ps, %d stages of %.1f (%.1f) ps)" $branch $mean \
            [dict get $::means_ff $branch] $root_arrival [dict get $stage_count $branch] \
            [dict get $stage_delay $branch] [dict get $::stage_delay_ff $branch]]
    }
    puts $line
}

# The first stage also unloads the driver ahead of it, so a stage's delay
# is only known from the mean over several, measured from a 20 ps guess.
set means [branch_latencies]
set start_means $means
set start_means_ff $means_ff
report_branches "before balance" $means
for {set round 0} {$round < 6} {incr round} {
    if {![balance_branches $means]} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    set means [branch_latencies]
    dict for {branch count} $stage_count {
        if {$count > 0} {
            set delay [expr {([dict get $means $branch] - [dict get $start_means $branch]) / $count}]
            dict set stage_delay $branch [expr {max(5.0, $delay)}]
            set delay [expr {([dict get $means_ff $branch] - [dict get $start_means_ff $branch]) / $count}]
            dict set stage_delay_ff $branch [expr {max(3.0, $delay)}]
        }
    }
    report_branches "round $round" $means
}

# The placement estimate misses what routing round the macros adds, so
# the stage counts are checked once more against a global route of the
# whole block.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set means [branch_latencies]
report_branches "on the global route" $means
balance_branches $means
detailed_placement
puts "CTS: delay stages $stage_count"

# MACRO CLOCK DELAY
# A macro buffer drives one pin, so it arrives well ahead of the leaf it
# stands in for (about 35 ps at SS in run R6). BUFx4 stages go in ahead of
# each macro buffer until the pin sits nearest the middle of its own
# registers' arrivals at both corners. A stage's delay is measured after a
# first guess, as for the branch stages.
proc macro_arrivals {} {
    global macro_buffers
    set ps 1e12
    set register_times [dict create]
    dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
        dict set register_times [[sta::sta_to_db_inst [$pin instance]] getName] $times
    }
    set found [dict create]
    foreach entry $macro_buffers {
        lassign $entry pin_name buffer registers
        set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise] clk_core]
        set row [dict create]
        foreach corner {ss ff} {
            set values {}
            foreach name $registers {
                if {[dict exists $register_times $name]} {
                    lappend values [dict get $register_times $name $corner]
                }
            }
            if {![llength $values]} {
                set values [lmap times [dict values $register_times] {dict get $times $corner}]
            }
            dict set row $corner [list [expr {$ps * [dict get $arrival $corner]}] \
                [expr {$ps * [tcl::mathfunc::min {*}$values]}] [expr {$ps * [tcl::mathfunc::max {*}$values]}]]
        }
        dict set found $pin_name $row
    }
    return $found
}

proc macro_stage_count {buffer} {
    set count 0
    set net [[$buffer findITerm A] getNet]
    while {[string match clock_macro_delay_* [$net getName]]} {
        incr count
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    return $count
}

proc add_macro_stage {buffer} {
    set entry [$buffer findITerm A]
    set input_net [$entry getNet]
    set index [macro_stage_count $buffer]
    set name [string map {clock_macro_buffer_ clock_macro_delay_} [$buffer getName]]_$index
    set net [clock_net $name]
    lassign [$buffer getLocation] x y
    set stage [place_clock_buffer ${name}_buffer BUFx4_ASAP7_75t_L $x [expr {$y + ($index + 1) * 270}]]
    $entry disconnect
    $entry connect $net
    [$stage findITerm A] connect $input_net
    [$stage findITerm Y] connect $net
}

proc remove_macro_stage {buffer} {
    set entry [$buffer findITerm A]
    set net [$entry getNet]
    set stage [[$net getFirstOutput] getInst]
    set input_net [[$stage findITerm A] getNet]
    $entry disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    $entry connect $input_net
}

# The count that leaves the larger of the two corners' offsets from the
# middle smallest, each offset taken over half its register range.
proc best_macro_stages {row stage_delay} {
    set best 0
    set best_score 1e12
    for {set count 0} {$count <= 6} {incr count} {
        set score 0
        foreach corner {ss ff} {
            lassign [dict get $row $corner] arrival low high
            set middle [expr {($low + $high) / 2}]
            set half [expr {max(1.0, ($high - $low) / 2)}]
            set offset [expr {abs($arrival + $count * [dict get $stage_delay $corner] - $middle) / $half}]
            set score [expr {max($score, $offset)}]
        }
        if {$score < $best_score - 1e-6} {
            set best $count
            set best_score $score
        }
    }
    return $best
}

proc report_macro_arrivals {label rows} {
    global macro_buffers
    foreach entry $macro_buffers {
        lassign $entry pin_name buffer
        set line [format "CTS: macro pin %s, %d stages" $label [macro_stage_count $buffer]]
        foreach corner {ss ff} {
            lassign [dict get $rows $pin_name $corner] arrival low high
            append line [format ", %s %.1f ps in %.1f to %.1f (%+.1f from middle)" $corner $arrival $low $high \
                [expr {$arrival - ($low + $high) / 2}]]
        }
        puts "$line, $pin_name"
    }
}

estimate_parasitics -placement
set macro_rows [macro_arrivals]
report_macro_arrivals "before delay" $macro_rows
set bare_rows $macro_rows
set macro_stage_delay [dict create ss 24.0 ff 14.0]
for {set round 0} {$round < 2} {incr round} {
    set changed 0
    foreach entry $macro_buffers {
        lassign $entry pin_name buffer
        set bare [dict get $bare_rows $pin_name]
        set want [best_macro_stages $bare $macro_stage_delay]
        while {[macro_stage_count $buffer] < $want} {
            add_macro_stage $buffer
            set changed 1
        }
        while {[macro_stage_count $buffer] > $want} {
            remove_macro_stage $buffer
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    set macro_rows [macro_arrivals]
    foreach corner {ss ff} {
        set added 0.0
        set stages 0
        foreach entry $macro_buffers {
            lassign $entry pin_name buffer
            set count [macro_stage_count $buffer]
            if {$count} {
                set added [expr {$added + [lindex [dict get $macro_rows $pin_name $corner] 0] \
                    - [lindex [dict get $bare_rows $pin_name $corner] 0]}]
                incr stages $count
            }
        }
        if {$stages} {
            dict set macro_stage_delay $corner [expr {max(3.0, $added / $stages)}]
        }
    }
    puts [format "CTS: macro delay round %d, stage of %.1f ps at SS and %.1f ps at FF" $round \
        [dict get $macro_stage_delay ss] [dict get $macro_stage_delay ff]]
}
report_macro_arrivals "after delay" $macro_rows

# CLOCK NETS KEPT
# From here on no repair buffers, sizes or reroutes a clock net, and the
# top nets keep the builder's non-default rule through routing.
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        incr clock_nets
    }
}
puts "CTS: $clock_nets clock nets kept from repair"

# The trunk, the east feed and the delay stages take the rule that the
# builder gave its root nets.
set root_rule [$ctrl_net getNonDefaultRule]
if {$root_rule eq "NULL"} {
    error "the builder gave the clk_ctrl root net no non-default rule"
}
foreach net [$block getNets] {
    if {[regexp {^clock_(core_trunk|core_feed_east|delay_)} [$net getName]]} {
        $net setNonDefaultRule $root_rule
    }
}

set clock_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus FIRM
            incr clock_buffers
        }
    }
}
puts "CTS: $clock_buffers clock buffers fixed in place"

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the tree's mean arrival.
read_sdc $root/flow/sdc/ptw_func.sdc
set_propagated_clock [all_clocks]

# RESET GATE PATHS
# rst_core_n also gates miss_ready and m_axi_rready through one AND gate
# each, with 250 ps left after the two port budgets. Hold buffers for the
# reset's registers went on that shared path in run R2 and cost it 141 ps,
# so every other load leaves the path for a branch buffer of its own, and
# the path's nets are kept from repair.
proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# The input pins from the gate back through buffers and inverters to the port.
proc reset_side {gate_input port_net} {
    set pins [list $gate_input]
    set net [$gate_input getNet]
    while {$net ne $port_net} {
        set driver [driver_of $net]
        if {$driver eq "" || ![single_input [$driver getInst]]} {
            return {}
        }
        set input [first_input [$driver getInst]]
        lappend pins $input
        set net [$input getNet]
    }
    return $pins
}

set reset_net [[$block findBTerm rst_core_n] getNet]
set branch_master [$db findMaster BUFx6f_ASAP7_75t_L]
set path_pins [dict create]
foreach port {miss_ready m_axi_rready} {
    set gate [[driver_of [[$block findBTerm $port] getNet]] getInst]
    while {[single_input $gate]} {
        set gate [[driver_of [[first_input $gate] getNet]] getInst]
    }
    set found 0
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach pin [reset_side $iterm $reset_net] {
            dict lappend path_pins [$pin getNet] $pin
            set found 1
        }
    }
    if {!$found} {
        error "rst_core_n does not reach the gate [$gate getName] of $port through buffers"
    }

    # The gate is kept as well: repair_timing's pin swap would move its
    # reset input off the kept net and stop with ODB-0372.
    $gate setDoNotTouch 1
}
set branch 0
dict for {net pins} $path_pins {
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ni $pins} {
            lappend others $iterm
        }
    }
    if {[llength $others]} {
        set buffer [odb::dbInst_create $block $branch_master "reset_branch_buffer_$branch"]
        set branch_net [odb::dbNet_create $block "reset_branch_$branch"]
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $branch_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch_net
        $buffer setLocation {*}[[[driver_of $net] getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr branch
    }
    $net setDoNotTouch 1
}
detailed_placement
puts "CTS: [dict size $path_pins] reset gate path nets kept from repair, $branch branch buffers"

# TIMING REPAIR
# The port buffers and the tree change loads, so slew and capacitance are
# repaired again first. Setup keeps 50 ps in hand, about what the paths
# into the walk-cache macros lost from here to global routing in run P3.
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin 50 -repair_tns 100
repair_timing -hold -hold_margin 15
repair_shift_hold 15
repair_timing -setup -setup_margin 50 -repair_tns 100
detailed_placement
check_placement -verbose

# PORT REGISTER TRIM
# The placement estimate does not see where a tree net has to go round a
# macro. In run R9 the two beat registers in the band under the
# completion-buffer pair read -12.7 ps from the clk_core mean on it, but
# +51.3 ps on the global route and +54.0 ps extracted, since their level-5
# net runs round the pair (56 fF routed, 20 fF estimated) and their leaf
# took 121 ps instead of 57. A global route before the repair above read
# them inside the window (run R10's first tree), so the block is routed
# after it. Each port register outside the port window is moved to the
# nearest leaf whose registers all sit within 15 ps of the mean at SS and
# FF and which clocks fewer than 24, if that leaf stands within 20 um of
# it (a leaf's sink cluster is at most 40 um across; a register taken
# 28 um read 74.6 ps at TT on R11, against the 60 ps clock pin limit), and
# the block is routed and read again.
source $root/scripts/clock_report.tcl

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

proc port_window_offsets {} {
    global build
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    return [list $latencies [port_register_offsets $latencies [port_register_instances]]]
}

# CLOCK NET SPLIT
# A tree net that the route sends round a macro can exceed the slew limit
# at its far loads. On run R10's tree database a global route took
# clknet_5_21_0_clock_core_east, from west of the completion-buffer pair to
# five leaves along the band under it, over 349 um (57.8 fF) and reached
# three leaf inputs at 348 ps against 320 at SS (R9: 253 ps on its global
# route and 272 extracted, 1.08 times). Loads over 280 ps therefore get a
# copy of their driver, fed from the driver's own input net and placed
# among them; in a trial on that route the three leaves then read 19 ps
# and arrived 127 ps earlier, near the clock's mean. This is done here,
# since a split inside the global-route stage stopped its repair
# (EST-0104, inconsistent parasitics state).
proc split_slow_clock_nets {threshold} {
    set block [ord::get_db_block]
    set siblings {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set driver_inst [$driver getInst]
        set input_net [[$driver_inst findITerm A] getNet]
        if {$input_net eq "NULL" || [llength [$input_net getBTerms]]} {
            continue
        }
        set slow {}
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            if {$pin eq ""} {
                continue
            }
            set slew [expr {1e12 * [sta::time_ui_sta [get_property $pin slew_max_rise]]}]
            if {$slew > $threshold} {
                lappend slow [list $load $slew]
            }
        }
        if {![llength $slow] || [llength $slow] == [$net getITermCount] - 1} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach entry $slow {
            lassign [[[lindex $entry 0] getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $slow]}]
        set y [expr {$sum_y / [llength $slow]}]
        set sibling [odb::dbInst_create $block [$driver_inst getMaster] "[$driver_inst getName]_split"]
        $sibling setLocation $x $y
        $sibling setPlacementStatus PLACED
        set sibling_net [odb::dbNet_create $block "[$net getName]_split"]
        $sibling_net setSigType CLOCK
        foreach kept [list $net $input_net] {
            $kept setDoNotTouch 0
        }
        [$sibling findITerm A] connect $input_net
        [$sibling findITerm Y] connect $sibling_net
        foreach entry $slow {
            set load [lindex $entry 0]
            $load disconnect
            $load connect $sibling_net
        }
        foreach kept [list $net $input_net $sibling_net] {
            $kept setDoNotTouch 1
        }
        puts [format "CTS: clock net %s split, %d loads over %.0f ps (worst %.1f) moved to %s at (%.1f, %.1f) um" \
            [$net getName] [llength $slow] $threshold [tcl::mathfunc::max {*}[lmap entry $slow {lindex $entry 1}]] \
            [$sibling getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        lappend siblings $sibling
    }
    return $siblings
}

lassign [port_window_offsets] latencies port_offsets
set siblings [split_slow_clock_nets 280]
if {[llength $siblings]} {
    detailed_placement
    foreach sibling $siblings {
        $sibling setPlacementStatus FIRM
    }
    lassign [port_window_offsets] latencies port_offsets
}
puts "CTS: [llength $siblings] clock nets split"

# Moving registers changes their old and new leaves' loads, and the
# route after R10's first trim put four other port registers 1.8 ps over
# the window, so the trim is repeated on each new route.
for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    dict for {clock clock_offsets} $port_offsets {
        lassign [dict get $::port_register_window $clock] early late
        set spans [leaf_spans $latencies $clock]
        dict for {pin corner_offsets} $clock_offsets {
            set outside 0
            dict for {corner offset} $corner_offsets {
                if {$corner in {ss ff} && ($offset < $early || $offset > $late)} {
                    set outside 1
                }
            }
            if {!$outside} {
                continue
            }
            set register [sta::sta_to_db_pin $pin]
            lassign [[$register getInst] getLocation] register_x register_y
            set nearest ""
            set best 0
            dict for {leaf span} $spans {
                lassign $span count worst
                if {$leaf eq "-" || $count >= 24 || $worst > 15.0} {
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
                puts "CTS: no leaf within 15 ps of the mean has room for [get_full_name $pin]"
                continue
            }
            if {$best > 20000} {
                puts [format "CTS: the nearest leaf with room for %s, %s, is %.1f um away, over the 20 um limit; not moved" \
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
            puts [format "CTS: port register %s (%s) moved from %s to %s, %.1f um away" [get_full_name $pin] \
                [join [lmap {corner offset} $corner_offsets {format "%s %+.1f ps" $corner $offset}] ", "] $from $nearest [expr {$best / 1000.0}]]
            incr moved
        }
    }
    puts "CTS: trim pass $pass, $moved port registers moved to another leaf"
    if {!$moved} {
        break
    }
    lassign [port_window_offsets] latencies port_offsets
}
check_port_window "tree stage, global route" $port_offsets

# REPORTS
estimate_parasitics -placement
set timing_report $build/reports/cts_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_clock_skew -digits 1 >> $timing_report
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -format full_clock_expanded -digits 1 >> $timing_report
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing_report

source $root/scripts/clock_report.tcl
file delete $build/reports/clock_report.txt
clock_report tree $build/reports/clock_report.txt

global_connect
write_db $build/6_cts.odb
