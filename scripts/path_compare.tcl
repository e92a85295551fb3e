# Worst macro address paths at SS, on the global-route estimate and on
# extraction, each path timed again on the same pins and edges under the
# other parasitics, for scripts/path_compare.py.
#   PC_ODB=<7_1_groute.odb> PC_SPEF=<7_route.spef or none> PC_OUT=<folder> [PC_COUNT=12] [PC_OTHER=<extracted_worst.txt of another run>] openroad -exit scripts/path_compare.tcl
# The extraction is read onto the global-route database: detailed routing
# adds only fill, so the two hold the same signal netlist.
set ::clock_tree_built 1
set ::flow_corners {ss SS}
read_db $::env(PC_ODB)
source $::env(PTW_ROOT)/flow/load.tcl
set_propagated_clock [all_clocks]

set out $::env(PC_OUT)
file mkdir $out
set count 12
if {[info exists ::env(PC_COUNT)]} {
    set count $::env(PC_COUNT)
}

# MACRO ADDRESS PINS
set address_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[string match {*/addr*} [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
            lappend address_pins $pin
        }
    }
}
puts "PC: [llength $address_pins] macro address pins"

set report_fields {input_pins slew cap net fanout}

proc worst_paths {label} {
    report_checks -path_delay max -corner ss -to $::address_pins -group_path_count $::count \
        -endpoint_path_count 1 -fields $::report_fields -format full_clock_expanded -digits 2 > $::out/$label.txt
    report_checks -path_delay max -corner ss -to $::address_pins -group_path_count 200 \
        -endpoint_path_count 1 -format end -digits 2 > $::out/${label}_ends.txt
    puts "PC: $label worst slack [sta::format_time [sta::worst_slack_cmd max] 2] ps"
}

# Data pins and edges of each path in a full_clock_expanded report, from
# the output of the launching register to the endpoint.
proc path_points {file} {
    set paths {}
    set channel [open $file]
    set state idle
    foreach line [split [read $channel] \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            set points {}
            set state launch
        } elseif {$state eq "launch" && [regexp {[\^v] (\S+)/CLK \(} $line -> name] && $name eq $start} {
            set state data
        } elseif {$state eq "data" && [regexp {([\^v]) (\S+) \((\S+)\)$} $line -> edge pin cell] && $cell ne "net"} {
            lappend points [list $pin [expr {$edge eq "^" ? "rise" : "fall"}]]
        } elseif {$state eq "data" && [string match {*data arrival time*} $line]} {
            lappend paths $points
            set state idle
        }
    }
    close $channel
    return $paths
}

# Pins that this database lacks (buffers of another run) are left out.
proc forced_paths {label paths} {
    file delete $::out/$label.txt
    foreach points $paths {
        set options {}
        foreach point [lrange $points 0 end-1] {
            lassign $point pin edge
            set found [get_pins -quiet $pin]
            if {[llength $found]} {
                lappend options -${edge}_through $found
            }
        }
        lassign [lindex $points end] pin edge
        lappend options -${edge}_to [get_pins $pin]
        report_checks -path_delay max -corner ss {*}$options -fields $::report_fields \
            -format full_clock_expanded -digits 2 >> $::out/$label.txt
    }
}

# GLOBAL-ROUTE ESTIMATE
if {![grt::have_routes]} {
    error "$::env(PC_ODB) holds no global routes"
}
estimate_parasitics -global_routing -spef_file $out/estimate.spef
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
worst_paths estimate_worst
set estimate_paths [path_points $out/estimate_worst.txt]

# EXTRACTION
# PC_SPEF=none times the estimate alone, and the other run's paths on it.
if {$::env(PC_SPEF) eq "none"} {
    if {[info exists ::env(PC_OTHER)]} {
        set other_paths [path_points $::env(PC_OTHER)]
        forced_paths estimate_on_other_paths $other_paths
    }
    set extracted_paths $estimate_paths
} else {
    read_parasitics $::env(PC_SPEF)
    worst_paths extracted_worst
    set extracted_paths [path_points $out/extracted_worst.txt]
    forced_paths extracted_on_estimate_paths $estimate_paths
    if {[info exists ::env(PC_OTHER)]} {
        set other_paths [path_points $::env(PC_OTHER)]
        forced_paths extracted_on_other_paths $other_paths
    }

    # Back to the estimate for the extracted worst paths
    estimate_parasitics -global_routing
    read_sdc $flow_sdc
    set_propagated_clock [all_clocks]
    puts "PC: estimate again, worst slack [sta::format_time [sta::worst_slack_cmd max] 2] ps"
    forced_paths estimate_on_extracted_paths $extracted_paths
    if {[info exists ::env(PC_OTHER)]} {
        forced_paths estimate_on_other_paths $other_paths
    }
}

# NETS OF THE PATHS
# Pin positions and global-route guides of every data net on the extracted
# worst paths and on the other run's paths.
set nets {}
foreach points [concat $extracted_paths [expr {[info exists other_paths] ? $other_paths : {}}]] {
    foreach point $points {
        set pin [get_pins -quiet [lindex $point 0]]
        if {[llength $pin] && [get_property $pin direction] eq "output"} {
            set net [get_nets -of_objects $pin]
            set name [[sta::sta_to_db_net $net] getName]
            if {[lsearch -exact $nets $name] < 0} {
                lappend nets $name
            }
        }
    }
}
set channel [open $out/nets.txt w]
puts $channel [join $nets \n]
close $channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $out/net_pins.txt w]
foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set inst [$iterm getInst]
        puts $channel [format "%s %s/%s %s %s %.2f %.2f" $name [$inst getName] [[$iterm getMTerm] getName] \
            [expr {[$iterm isOutputSignal] ? "driver" : "load"}] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $channel

set channel [open $out/net_guides.txt w]
foreach name $nets {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        puts $channel [format "%s %s %.2f %.2f %.2f %.2f" $name [[$guide getLayer] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
close $channel

report_wire_length -net $nets -global_route -verbose -file $out/groute_length.txt

set channel [open $out/macros.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $channel [format "%s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
close $channel
