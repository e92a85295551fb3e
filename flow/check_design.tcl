read_db $::env(CHECK_ODB)
source $::env(PTW_ROOT)/flow/load.tcl

set block [ord::get_db_block]
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set failures 0
file mkdir $build/reports

set items [split $::env(CHECK_ITEMS)]

# UNCONSTRAINED ENDPOINTS
# Scan inputs stay open until the chains are stitched; they are counted
# and named as unchecked, every other finding fails.
if {"endpoints" ni $items} {
    puts "NOT CHECKED constrained ($mode): endpoints are left to signoff's run, names only"
} else {
    set open_inputs [dict create]
    foreach inst [$block getInsts] {
        set scan_input [$inst findITerm SI]
        if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
            dict set open_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
        }
    }

    set report $build/reports/check_setup_$mode.rpt
    check_setup -verbose > $report
    set open_scan_inputs 0
    set findings {}
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[dict exists $open_inputs [string trim $line]]} {
            incr open_scan_inputs
            continue
        }
        if {[string trim $line] ne "" && ![regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} {
            lappend findings [string trim $line]
        }
    }
    close $stream
    if {[llength $findings]} {
        puts "FAIL constrained ($mode): [llength $findings] findings in $report, first: [lindex $findings 0]"
        incr failures
    } else {
        puts "PASS constrained ($mode): no unconstrained endpoint, no unclocked register, no loop"
    }
    if {$open_scan_inputs} {
        puts "NOT CHECKED constrained ($mode): $open_scan_inputs scan inputs (SI) are open until the chains are stitched"
    }
}

# SUPPLIES
if {"supply" in $items} {
    set floating {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $floating]} {
        puts "FAIL supply pins: [llength $floating] unconnected, first: [lindex $floating 0]"
        incr failures
    } else {
        puts "PASS supply pins: every cell and macro supply pin on VDD or VSS"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            puts "FAIL supply grid $net: $message"
            incr failures
        } else {
            puts "PASS supply grid $net: every shape and instance connected"
        }
    }
}

exit [expr {$failures > 0}]
