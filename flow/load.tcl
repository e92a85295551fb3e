set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set root $::env(PTW_ROOT)
source $root/flow/settings.tcl
set macro_names {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}

# CORNERS
# Standard cells first, so that the session's units are ps and fF.
# A timing view is written with its own corner alone, since with both
# loaded the fast view takes the slow clock-to-output.
source $platform/liberty_suppressions.tcl
# Sign-off holds hold at TT as well, and run R8 missed there on an input
# (miss_data[42], -0.03 ps) with SS and FF met: a stage that repairs hold
# sets ::flow_corners to {ss SS tt TT ff FF} before it sources this file.
set corner_list {ss SS ff FF}
if {[info exists ::flow_corners]} {
    set corner_list $::flow_corners
}
if {[info exists ::env(FLOW_CORNER)]} {
    set corner_list [dict filter $corner_list key $::env(FLOW_CORNER)]
}
define_corners {*}[dict keys $corner_list]
foreach {corner kit_corner} $corner_list {
    foreach vt {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*.lib.gz]] 0]
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    foreach macro $macro_names {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# PHYSICAL VIEWS
# The synthesized database holds LVT, RVT and the macros; repair may also
# use SLVT.
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# SUPPLY CONNECTIONS
# Every stage that adds cells connects them before it writes.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# CELL USE
set_dont_use $::env(FLOW_DONT_USE)

# PARASITIC ESTIMATES
source $platform/setRC.tcl

# Per-layer figures of the global-route estimate, fitted to extraction on
# run R6 (7_1_groute.odb routes against final.spef, 35,236 signal nets
# longer than 1 um, scripts/rc_compare.tcl and rc_compare.py). Each layer's
# platform figure is scaled by the ratio of two least-squares fits on the
# global-route length per layer, extracted over estimated. The router puts
# 68% more length on M2 than the detailed route does, so M2 drops most.
# Nothing is routed on M1, which keeps the platform's figures.
set_layer_rc -layer M1 -resistance 7.0418e-02 -capacitance 1e-10   ;# kohm/um, fF/um
set_layer_rc -layer M2 -resistance 3.9713e-02 -capacitance 1.6775e-01
set_layer_rc -layer M3 -resistance 3.4509e-02 -capacitance 1.5519e-01
set_layer_rc -layer M4 -resistance 2.0227e-02 -capacitance 2.0421e-01
set_layer_rc -layer M5 -resistance 1.8837e-02 -capacitance 1.6885e-01
set_layer_rc -layer M6 -resistance 1.1530e-02 -capacitance 1.8460e-01
set_layer_rc -layer M7 -resistance 1.2293e-02 -capacitance 1.7879e-01

# The clock rules keep each layer's width and double its spacing. The
# estimate divides resistance by the rule's width over the layer's and
# takes the layer's capacitance as it is, so the trunk, feed and delay nets
# read 1.6 times their extracted capacitance, and no command sets
# capacitance by rule. On R6 this leaves the global-route clock late.

# Placement estimates, from the placement estimate of the same routes
# against the same extraction: the signal figures carry the 9% more
# capacitance of all signal nets and the 8% more resistance of those over
# 10 um. Clock leaf nets run on M2 and M3, so the clock figures carry 53%
# more resistance and 8% less capacitance than M5.
set_wire_rc -signal -resistance 3.835e-02 -capacitance 2.082e-01
set_wire_rc -clock -resistance 2.959e-02 -capacitance 1.586e-01

# M1 carries the rails and the cell pins, so signals route from M2 up to
# M7, and M8 and M9 carry power only. The layers need the floorplan's
# tracks.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# CONSTRAINTS
# The stages time the functional mode.
set flow_sdc $root/flow/sdc/ptw_func.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set flow_sdc $::env(FLOW_SDC)
}
read_sdc $flow_sdc

# EXTRACTED PARASITICS
# A SPEF read once, without -corner, left the fast corner's clock 7 ps
# early and its hold 2.7 ps off on run R4. The port budgets' reference
# registers are then chosen again, since on pin capacitance alone they left
# hold at SS 1.5 ps off.
proc read_parasitics {spef} {
    foreach corner [dict keys $::corner_list] {
        read_spef -corner $corner $spef
    }
    read_sdc $::flow_sdc
    set_propagated_clock [all_clocks]
}

# extract_parasitics fills only the database's RC network, and the timer
# goes on with pin capacitance alone: run R4's final report read hold
# -84.6 ps at SS that way, against sign-off's +17.4 ps. The command is
# wrapped, so that every stage that extracts also times the result at
# each corner.
if {[info commands extract_rc_network] eq ""} {
    rename extract_parasitics extract_rc_network
}

proc extract_parasitics {args} {
    extract_rc_network {*}$args
    set spef [file join $::build extracted.spef]
    write_spef $spef
    read_parasitics $spef
    file delete $spef
    puts "PTW: extracted parasitics read into corners [dict keys $::corner_list]"
}

# ELECTRICAL REPAIR
# scan_en is a constant under the functional constraints, and repair_design
# leaves constant nets alone, so its case analysis is lifted while the
# repair runs: it drives every scan flop.
proc repair_electrical {{collar_margin 0}} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design
    if {$collar_margin > 0} {
        set held [hold_nets_but [collar_input_nets]]
        repair_design -slew_margin $collar_margin
        foreach net $held {
            $net setDoNotTouch 0
        }
    }
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# COLLAR INPUT NETS
# The nets into the collar gates run along the macros' pin edges, and on
# run R7 their extraction read up to 1.26 times the global-route estimate
# of their slew (test_active of u_ctx_ram_0: 265 ps estimated, 335 ps
# extracted), against the 320 ps limit. These nets, and the nets into the
# buffers that feed them, are repaired once more with a margin while every
# other net is held.
proc collar_input_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {*.u_select.g_bit*.u_select} [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set input [[$driver getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            dict set nets [[$input getNet] getName] [$input getNet]
        }
    }
    return [dict values $nets]
}

# Holds every signal net outside the list and returns the nets it held.
proc hold_nets_but {nets} {
    set keep [dict create]
    foreach net $nets {
        dict set keep $net 1
    }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $keep $net] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

# SHIFT-MODE HOLD
# The scan paths are timed only with scan_en held at 1, so their hold is
# repaired with the shift constraints loaded, and the functional ones are
# read back for the rest of the stage.
proc repair_shift_hold {margin {hop_margin 0}} {
    read_sdc $::root/flow/sdc/ptw_shift.sdc
    set_propagated_clock [all_clocks]
    set hop_clocks {}
    if {$hop_margin > $margin} {
        set hop_clocks [branch_hop_clock_pins]
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $hop_margin - $margin}] $hop_clocks
        puts "PTW: hold margin $hop_margin ps on [llength $hop_clocks] scan hops between clock branches or from a port"
    }
    repair_timing -hold -hold_margin $margin
    if {[llength $hop_clocks]} {
        unset_clock_uncertainty -hold $hop_clocks
    }
    read_sdc $::root/flow/sdc/ptw_func.sdc
    set_propagated_clock [all_clocks]
}

# SCAN HOPS BETWEEN CLOCK BRANCHES
# On run R7 the global-route estimate read the east branch's clock about
# 23 ps later, against the south branch, than extraction did: its trunk and
# feed nets carry the clock rule, whose capacitance the estimate overstates.
# Scan hops inside one branch lost at most 12.1 ps of hold from global
# route to extraction, hops from east to south or north up to 32.4 ps, and
# hops from a scan_in port up to 28.6 ps. The stitcher orders chains by
# location, so the crossings are few (52 hops and 16 chain heads on R7).
# Their capture clock pins are returned here, to take a larger margin.
set hold_uncertainty 8   ;# ptw.sdc, every clock

proc clock_branch {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return ""
    }
    set net [$clock_pin getNet]
    set names [$net getName]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lappend names [[$driver getInst] getName]
    }
    if {[regexp {(east|west|south|north|ctrl)} $names branch]} {
        return $branch
    }
    return ""
}

proc branch_hop_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set scan_in [$inst findITerm SI]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            continue
        }
        # Walk back through hold and repair buffers to the launching
        # register; a chain head ends at its scan_in port.
        set net [$scan_in getNet]
        set source ""
        for {set step 0} {$step < 16} {incr step} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set gate [$driver getInst]
            if {[$gate findITerm CLK] ne "NULL"} {
                set source $gate
                break
            }
            set input [$gate findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        set capture [clock_branch $inst]
        if {$source eq "" || [clock_branch $source] ne $capture} {
            lappend pins [get_pins "[$inst getName]/CLK"]
        }
    }
    return $pins
}

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis; these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
