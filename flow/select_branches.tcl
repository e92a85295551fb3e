# Sourced by place.tcl after electrical repair.

# BRANCH BUFFERS
# The beat select of the read-back capture reaches mux gates under the far
# end of the completion buffer pair, and those gates send their result back
# along the same channel. The placement estimate sees neither the detour
# round the macros nor the load that it adds (run R6: 15.3 fF placed, 31.7 fF
# extracted), so repair leaves both crossings on small drivers. Each long
# branch gets a buffer at its near end instead.
set select_branches 0

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc select_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[select_tree_nets [$output getNet]]
            }
        }
    }
    return $nets
}

proc far_loads {net distance} {
    lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $distance * 1000} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc buffer_loads {net loads master location} {
    set pins {}
    foreach iterm $loads {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set name "select_branch_[incr ::select_branches]"
    lassign $location x y
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
    puts "PLACE: $name ($master) drives [llength $pins] loads of [$net getName] from [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

proc buffer_long_select_branches {register distance master} {
    set block [ord::get_db_block]
    foreach output [[$block findInst $register] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach net [select_tree_nets [$output getNet]] {
            set loads [far_loads $net $distance]
            if {![llength $loads]} {
                continue
            }
            set gates {}
            foreach iterm $loads {
                lappend gates [$iterm getInst]
            }
            buffer_loads $net $loads $master [[[net_driver $net] getInst] getLocation]
            foreach gate $gates {
                foreach gate_output [$gate getITerms] {
                    if {![$gate_output isOutputSignal] || [$gate_output getNet] eq "NULL"} {
                        continue
                    }
                    set returns [far_loads [$gate_output getNet] $distance]
                    if {[llength $returns]} {
                        buffer_loads [$gate_output getNet] $returns $master [$gate getLocation]
                    }
                }
            }
        }
    }
}

buffer_long_select_branches {u_core.u_host_read.data_beat_q$_DFF_P_} 25 BUFx4f_ASAP7_75t_L
puts "PLACE: $select_branches branch buffers on the beat select"
