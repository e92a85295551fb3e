set ::clock_tree_built 1
read_db $::env(FLOW_BUILD)/eco/round$::env(ECO_ROUND).odb
source $::env(PTW_ROOT)/flow/load.tcl
source $root/flow/eco_wires.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set eco_dir $build/eco

# SPLICE
# The routed nets take the wires of the scratch session. Nothing else
# is written.
set channel [open $eco_dir/round${round}_wires.txt]
set spliced 0
while {[gets $channel line] >= 0} {
    lassign $line name ops
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "routed net $name is not in the database"
    }
    if {![llength $ops]} {
        error "routed net $name came back without wires"
    }
    replay_wire $net $ops
    incr spliced
}
close $channel
puts "ECO: wires of $spliced nets spliced"

global_connect
write_db $eco_dir/spliced.odb

# CLOCK WIRES
# Each clock net's wire, layer by layer with every point, via and patch,
# against the detailed route. Read before extraction, which rewrites the
# encoding of every wire.
write_clock_wires $block $eco_dir/clock_wires_round$round.txt
set before [dict create]
set channel [open $eco_dir/clock_wires_route.txt]
while {[gets $channel line] >= 0} {
    dict set before [lindex $line 0] [lindex $line 1]
}
close $channel
set changed_clock_nets {}
set clock_nets 0
set channel [open $eco_dir/clock_wires_round$round.txt]
while {[gets $channel line] >= 0} {
    incr clock_nets
    lassign $line name ops
    if {![dict exists $before $name] || [dict get $before $name] ne $ops} {
        lappend changed_clock_nets $name
    }
}
close $channel
foreach name [dict keys $before] {
    if {[$block findNet $name] eq "NULL"} {
        lappend changed_clock_nets $name
    }
}
puts "ECO: [llength $changed_clock_nets] of $clock_nets clock nets changed their wires"

set channel [open $eco_dir/round${round}_clock.txt w]
puts $channel [list clock_nets_changed [llength $changed_clock_nets] clock_nets $clock_nets spliced $spliced changed $changed_clock_nets]
close $channel
