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
# only as obstacles.
set channel [open $eco_dir/round${round}_nets.txt]
set eco_nets [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set eco_nets $name 1
}
close $channel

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

# ROUTING
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $build/reports/eco_congestion_$round.rpt

set drc_report $build/reports/eco_drc_$round.rpt
detailed_route -output_drc $drc_report -verbose 1

# The routed nets' wires, for the splice into the database.
set channel [open $eco_dir/round${round}_wires.txt w]
dict for {name value} $eco_nets {
    puts $channel [list $name [wire_text [$block findNet $name]]]
}
close $channel

set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set channel [open $eco_dir/round${round}_route.txt w]
puts $channel "violations $violations"
close $channel
puts "ECO: $violations router violations"
