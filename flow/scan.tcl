read_db $::env(FLOW_BUILD)/3_pdn.odb
source $::env(PTW_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP REPLACEMENT
# scan_replace crashes on this platform, and swapMaster refuses a master
# with more pins, so every flop is rebuilt under its own name as its scan
# twin of the same drive and Vt: DFFHQN becomes SDFH and DFFLQN becomes
# SDFL, keeping CLK, D and QN. SE joins scan_en; SI stays open until the
# chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master -> edge suffix]} {
        set twin [$db findMaster SDF${edge}${suffix}]
        if {$twin ne "NULL"} {
            lappend flops [list $inst $twin]
            continue
        }
    }
    if {[regexp {^DFF} $master]} {
        lappend unscanned "[$inst getName] ($master)"
    }
}

foreach flop $flops {
    lassign $flop inst twin
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
set swapped [llength $flops]

if {[llength $unscanned]} {
    error "flops without a scan twin: [join $unscanned {, }]"
}

# CHAIN PLAN
# The chains are stitched by location after placement; here their
# length is fixed from the flop count.
set chain_length [expr {int(ceil($swapped / double($scan_chains)))}]
puts [format "Scan: %d flops replaced, %d chains of at most %d" $swapped $scan_chains $chain_length]
foreach clock {clk_core clk_ctrl} {
    set count 0
    foreach register [all_registers -edge_triggered -clock $clock -cells] {
        if {[string match SDF* [get_property [get_lib_cells -of_objects $register] name]]} {
            incr count
        }
    }
    puts [format "Scan: %6d flops on %s" $count $clock]
}

global_connect
write_db $build/4_scan.odb
