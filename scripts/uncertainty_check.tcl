# Setup uncertainty on a macro address pin before and after the global-route
# stage's hold margin on the macro clock pins.
#   PC_ODB=<6_cts.odb> openroad -exit scripts/uncertainty_check.tcl
set ::clock_tree_built 1
set ::flow_corners {ss SS}
read_db $::env(PC_ODB)
source $::env(PTW_ROOT)/flow/load.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend macro_clocks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}
set endpoint [get_pins {u_core.u_lookup.u_upper_data_ram_1.g_macro.u_macro/addr_in[7]}]

proc show {label} {
    set setup [sta::format_time [sta::worst_slack_cmd max] 2]
    set path [find_timing_paths -path_delay max -to $::endpoint]
    set macro [sta::format_time [[lindex $path 0] slack] 2]
    set hold_path [find_timing_paths -path_delay min -to $::endpoint]
    set hold [sta::format_time [[lindex $hold_path 0] slack] 2]
    puts "UC: $label: macro address setup $macro hold $hold, worst setup $setup"
}

show "functional constraints"
set_clock_uncertainty -hold 14 $macro_clocks
show "hold uncertainty 14 on [llength $macro_clocks] macro clock pins"
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
show "after read_sdc again"
unset_clock_uncertainty -hold $macro_clocks
show "after unset_clock_uncertainty -hold"
unset_clock_uncertainty -setup -hold $macro_clocks
show "after unset_clock_uncertainty -setup -hold"
set_clock_uncertainty -setup 30 $macro_clocks
set_clock_uncertainty -hold 14 $macro_clocks
show "setup 30 and hold 14 on the macro clock pins"
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
show "after read_sdc again"
unset_clock_uncertainty -setup -hold $macro_clocks
show "after unset_clock_uncertainty -setup -hold"
report_checks -path_delay max -to $endpoint -format full -digits 2
