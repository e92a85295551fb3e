# INPUTS
# A Verilog netlist is linked against the platform's LEFs.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set design_file [expr {[info exists ::env(CHECK_FINAL)] ? $::env(CHECK_FINAL) : "build/flow/6_final.odb"}]
set controller_prefix u_bist_ctrl.
set wrapper_pattern {^(.*)\.g_macro\.u_macro$}
set collar_registers {test_* u_misr.*}
set max_collar_levels 1

# RESULTS
set passed 0
set failed 0

proc check {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
    } else {
        incr failed
    }
    puts [format "%-6s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# DESIGN
if {![file readable $design_file]} {
    check input 0 "cannot read $design_file"
    finish
}
if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] [glob $platform/lef/fake*.lef]] {
        read_lef $lef
    }
    read_verilog $design_file
    link_design ptw
}
set block [ord::get_db_block]

# CELL CLASSES
# A cell with a clock pin is sequential even when no Liberty view has been
# read, which is the case for a netlist linked against LEFs alone.
proc cell_class {master} {
    global class_of
    set name [$master getName]
    if {[info exists class_of($name)]} {
        return $class_of($name)
    }
    set inputs 0
    set clocked [$master isSequential]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            set clocked 1
        }
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr inputs
        }
    }
    if {[$master isBlock]} {
        set class macro
    } elseif {$clocked} {
        set class sequential
    } elseif {$inputs == 0} {
        set class constant
    } elseif {$inputs == 1} {
        set class buffer
    } else {
        set class gate
    }
    set class_of($name) $class
    return $class
}

proc inputs_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc outputs_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Marks every net reached from the given nets through combinational cells.
proc mark_cone {nets mark_name} {
    upvar #0 $mark_name mark
    set frontier {}
    foreach net $nets {
        if {![info exists mark([$net getId])]} {
            set mark([$net getId]) 1
            lappend frontier $net
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[cell_class [$inst getMaster]] ni {buffer gate}} {
                    continue
                }
                foreach out [outputs_of $inst] {
                    if {![info exists mark([$out getId])]} {
                        set mark([$out getId]) 1
                        lappend next $out
                    }
                }
            }
        }
        set frontier $next
    }
}

# MACROS AND COLLAR REGISTERS
set macros {}
set bist_flops {}
set controller_flops 0
set own_registers [dict create]
foreach inst [$block getInsts] {
    if {[cell_class [$inst getMaster]] eq "macro"} {
        lappend macros $inst
    }
}
set wrappers [dict create]
foreach macro $macros {
    if {![regexp $wrapper_pattern [$macro getName] -> wrapper]} {
        check wrapper 0 "[$macro getName] is not inside a collar wrapper"
        finish
    }
    dict set wrappers $wrapper $macro
    dict set own_registers [$macro getName] 0
}
foreach inst [$block getInsts] {
    if {[cell_class [$inst getMaster]] ne "sequential"} {
        continue
    }
    set name [$inst getName]
    if {[string first $controller_prefix $name] == 0} {
        lappend bist_flops $inst
        incr controller_flops
        continue
    }
    dict for {wrapper macro} $wrappers {
        if {[string first $wrapper. $name] != 0} {
            continue
        }
        set local [string range $name [string length $wrapper.] end]
        foreach pattern $collar_registers {
            if {[string match $pattern $local]} {
                lappend bist_flops $inst
                if {[string match test_* $local]} {
                    dict incr own_registers [$macro getName]
                }
                break
            }
        }
    }
}
set collar_flops [expr {[llength $bist_flops] - $controller_flops}]
foreach inst $bist_flops {
    set bist_flop([$inst getName]) 1
}
check macros [expr {[llength $macros] > 0}] "[llength $macros] macros in $design_file"
check bist-registers [expr {$controller_flops > 0 && $collar_flops > 0}] \
    "$controller_flops controller flops ($controller_prefix*), $collar_flops collar flops ([join $collar_registers {, }])"
if {$failed} {
    finish
}

# BIST LOGIC
# A net is BIST-controlled when it lies in the combinational fan-out of a
# BIST register, and functional when it lies in that of any other source
# (register, macro output or port). Each macro input is walked back from the
# pin over every path that carries functional logic. A cell on such a path
# that also takes a BIST-controlled net on another input is a collar level,
# while buffers, inverters and cells without one are passed through. The
# deepest path must hold at most one level.
set bist_sources {}
foreach inst $bist_flops {
    lappend bist_sources {*}[outputs_of $inst]
}
mark_cone $bist_sources bist

set functional_sources {}
foreach inst [$block getInsts] {
    if {[cell_class [$inst getMaster]] in {sequential macro} && ![info exists bist_flop([$inst getName])]} {
        lappend functional_sources {*}[outputs_of $inst]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT} && [$bterm getSigType] in {SIGNAL CLOCK} && [$bterm getNet] ne "NULL"} {
        lappend functional_sources [$bterm getNet]
    }
}
mark_cone $functional_sources functional

# Deepest chain of collar levels behind a net, with the cells on it.
proc collar_levels {net} {
    global bist functional levels
    set id [$net getId]
    if {[info exists levels($id)]} {
        return $levels($id)
    }
    set result {0 {}}
    set driver [driver_of $net]
    if {[info exists bist($id)] && [info exists functional($id)] && $driver ne "" &&
        [cell_class [$driver getMaster]] in {buffer gate}} {
        set inputs [inputs_of $driver]
        for {set i 0} {$i < [llength $inputs]} {incr i} {
            set input [lindex $inputs $i]
            if {![info exists functional([$input getId])]} {
                continue
            }
            set joined 0
            for {set j 0} {$j < [llength $inputs]} {incr j} {
                if {$j != $i && [info exists bist([[lindex $inputs $j] getId])]} {
                    set joined 1
                }
            }
            lassign [collar_levels $input] count cells
            if {$joined} {
                set count [expr {$count + 1}]
                set cells [concat [list [$driver getName]] $cells]
            }
            if {$count > [lindex $result 0]} {
                set result [list $count $cells]
            }
        }
    }
    set levels($id) $result
    return $result
}

# Whether a read-data net reaches a functional register or a port. Read data
# that feeds another macro passes that macro's collar, which the input walk
# already counts.
proc reaches_capture {net} {
    global reach bist_flop
    set id [$net getId]
    if {[info exists reach($id)]} {
        return $reach($id)
    }
    set reach($id) 0
    if {[llength [$net getBTerms]]} {
        set reach($id) 1
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set class [cell_class [$inst getMaster]]
        if {$class eq "sequential" && ![info exists bist_flop([$inst getName])]} {
            set reach($id) 1
            return 1
        }
        if {$class in {buffer gate}} {
            foreach out [outputs_of $inst] {
                if {[reaches_capture $out]} {
                    set reach($id) 1
                    return 1
                }
            }
        }
    }
    return 0
}

# MACRO INPUTS AND READ DATA
set row "%-50s %-18s %6s %6s %6s %6s %6s %6s %7s %7s %6s"
puts [format $row macro master inputs collar test free levels deep outputs capture gates]
set input_bad {}
set read_bad {}
set uncollared {}
set total_inputs 0
set total_outputs 0
foreach macro $macros {
    set name [$macro getName]
    set inputs 0
    set collared 0
    set test_only 0
    set bare 0
    set deepest 0
    set deep 0
    set outputs 0
    set captured 0
    set gates {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            incr inputs
            lassign [collar_levels $net] count cells
            if {$count > 0} {
                incr collared
            } elseif {[info exists bist([$net getId])]} {
                incr test_only
            } else {
                incr bare
            }
            set deepest [expr {max($deepest, $count)}]
            if {$count > $max_collar_levels} {
                incr deep
                lappend input_bad "$name/$pin through $count levels ([join $cells { < }])"
            }
        } elseif {[$iterm isOutputSignal]} {
            incr outputs

            # Forward cone of the read data up to the next registers.
            array unset cone
            array unset in_cone
            set cone([$net getId]) 1
            set cone_cells {}
            set frontier [list $net]
            while {[llength $frontier]} {
                set next {}
                foreach cone_net $frontier {
                    foreach sink [$cone_net getITerms] {
                        if {![$sink isInputSignal]} {
                            continue
                        }
                        set inst [$sink getInst]
                        if {[cell_class [$inst getMaster]] ni {buffer gate} || [info exists in_cone([$inst getName])]} {
                            continue
                        }
                        set in_cone([$inst getName]) 1
                        lappend cone_cells $inst
                        foreach out [outputs_of $inst] {
                            if {![info exists cone([$out getId])]} {
                                set cone([$out getId]) 1
                                lappend next $out
                            }
                        }
                    }
                }
                set frontier $next
            }
            if {[reaches_capture $net]} {
                incr captured
            }

            # A cell on the way to a capture register that also takes a
            # BIST-controlled net from outside this cone is a BIST gate.
            foreach inst $cone_cells {
                set on_way 0
                foreach out [outputs_of $inst] {
                    set on_way [expr {$on_way || [reaches_capture $out]}]
                }
                if {!$on_way} {
                    continue
                }
                foreach input [inputs_of $inst] {
                    if {[info exists bist([$input getId])] && ![info exists cone([$input getId])]} {
                        lappend gates "[$inst getName] ([[$inst getMaster] getName]) on $name/$pin"
                        break
                    }
                }
            }
        }
    }
    incr total_inputs $inputs
    incr total_outputs $outputs
    if {!$collared} {
        lappend uncollared $name
    }
    lappend read_bad {*}$gates
    puts [format $row $name [[$macro getMaster] getName] $inputs $collared $test_only $bare $deepest $deep $outputs $captured [llength $gates]]
}
puts "inputs: collar, through a collar level; test, driven by BIST logic alone; free, with no BIST control;"
puts "  levels, the most collar levels on one input; deep, inputs over $max_collar_levels"
puts "outputs: capture, reaching a functional register or port; gates, BIST gates on the way"
set shared {}
dict for {name count} $own_registers {
    if {!$count} {
        lappend shared $name
    }
}
if {[llength $shared]} {
    puts "[llength $shared] of [llength $macros] macros have no collar input register (test_*) under their own wrapper name"
}

# RESULTS
check inputs [expr {$total_inputs > 0 && ![llength $input_bad]}] \
    [expr {[llength $input_bad] ? "[llength $input_bad] over $max_collar_levels level: [join [lrange $input_bad 0 4] {; }]" : "$total_inputs macro inputs, at most $max_collar_levels collar level each"}]
check collars [expr {![llength $uncollared]}] \
    [expr {[llength $uncollared] ? "no collar level found on [join $uncollared {, }]" : "every macro has its collar"}]
check read-data [expr {$total_outputs > 0 && ![llength $read_bad]}] \
    [expr {[llength $read_bad] ? "[llength $read_bad] BIST gates: [join [lrange $read_bad 0 4] {; }]" : "$total_outputs read-data outputs, no BIST gate to their capture registers"}]
finish
