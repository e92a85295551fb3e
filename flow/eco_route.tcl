set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set root $::env(PTW_ROOT)
set round $::env(ECO_ROUND)
set eco_dir $build/eco
source $root/flow/settings.tcl
source $root/flow/eco_wires.tcl

# LIBRARIES AND DESIGN
# The design comes in by DEF, since a session from the database crashed
# with nets made special.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $eco_dir/round$round.def
set block [ord::get_db_block]

# HELD WIRES
# The detailed router rips up and reroutes wires that no change touched,
# clock trunks with their rules too (run E2), and marking them FIXED or
# dont_touch does not stop it. Every net outside the ECO is therefore made
# special, with its wires as special wiring, so that the router sees them
# only as obstacles. It does not check the LEF's corner-to-corner spacing
# (M2.S.6, M3.S.6) against special wiring: on run R8 drt::check_drc found
# the 4 corner spacing errors of the spliced database there and none in
# this session with the same wires. The check session (eco_check.tcl)
# therefore checks the spliced database, and the next try routes round a
# keep-out at each of its markers. Held wires of a net
# with a non-default rule are widened by the rule's extra spacing
# (hold_as_special), so new wires keep the clock rule's double spacing.
set channel [open $eco_dir/round${round}_nets.txt]
set eco_nets [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set eco_nets $name 1
}
close $channel

# Nets released by an earlier try of this round, by the router or by the
# check, lose their wires here and are routed with the ECO's own.
set released_before {}
if {[file exists $eco_dir/round${round}_released.txt]} {
    set channel [open $eco_dir/round${round}_released.txt]
    set released_before [split [string trim [read $channel]] \n]
    close $channel
}
foreach name $released_before {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set eco_nets $name 1
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $eco_nets [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            error "[$net getName] is to be routed but still has wires"
        }
        continue
    }
    hold_as_special $net
    incr held
}
puts "ECO: $held nets held as special wiring, [dict size $eco_nets] nets to route"

# KEEP-OUTS
# Blockages from the check of an earlier try, one at each corner where a
# routed wire broke the corner spacing to a held one.
set keepouts 0
if {[file exists $eco_dir/round${round}_keepouts.txt]} {
    set tech [[ord::get_db] getTech]
    set channel [open $eco_dir/round${round}_keepouts.txt]
    while {[gets $channel line] >= 0} {
        lassign $line layer xl yl xh yh
        odb::dbObstruction_create $block [$tech findLayer $layer] $xl $yl $xh $yh
        incr keepouts
    }
    close $channel
}
puts "ECO: $keepouts keep-outs from earlier tries"

# ROUTING
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $build/reports/eco_congestion_$round.rpt

proc count_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# On R7's route the first try stopped at 6 violations from its fifth
# iteration on, between new wires and held ones that the router could not
# move, and on R8's a new buffer's pin shorted a held M2 wire. So the
# route ends at its tenth iteration, and every signal net named in a
# remaining violation is released from its held wiring (never a clock,
# rule or supply net) for the next session, which routes them with the
# rest. Routing them again in the same session stopped with DRT-0218 (a
# guide not connected to the released net's pins).
set try $::env(ECO_TRY)
set drc_report $build/reports/eco_drc_${round}_$try.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 10
set violations [count_violations $drc_report]
set released $released_before
if {$violations} {
    set channel [open $drc_report]
    set names [regexp -all -inline {net:(\S+)} [read $channel]]
    close $channel
    foreach {match name} $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $eco_nets $name] || $name in $released} {
            continue
        }
        if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        lappend released $name
    }
    puts "ECO: $violations violations, [expr {[llength $released] - [llength $released_before]}] held nets released for the next try"
}

# The routed nets' wires, for the splice into the database.
set channel [open $eco_dir/round${round}_released.txt w]
puts $channel [join $released \n]
close $channel
set channel [open $eco_dir/round${round}_wires.txt w]
dict for {name value} $eco_nets {
    puts $channel [list $name [wire_text [$block findNet $name]]]
}
close $channel

set channel [open $eco_dir/round${round}_route.txt w]
puts $channel "violations $violations released [expr {[llength $released] - [llength $released_before]}]"
close $channel
puts "ECO: $violations router violations"
