set build $::env(FLOW_BUILD)
set root $::env(PTW_ROOT)
set eco_dir $build/eco
file mkdir $eco_dir $build/reports $build/logs
set threads [ord::thread_count]
set started [clock seconds]

# SESSIONS
# Repair, routing and the splice with extraction each run in an
# OpenROAD session of their own: the router works on a scratch copy read
# from DEF, and extraction rewrites the wires of the session it runs in.
proc run_session {stage round} {
    set ::env(ECO_ROUND) $round
    set log $::build/logs/${stage}_$round
    puts "ECO: round $round, $stage ([clock format [clock seconds] -format %T])"
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::threads -log $log.log \
                    $::root/flow/$stage.tcl > $log.stdout 2>@1} message]} {
        error "$stage of round $round failed, see $log.stdout: $message"
    }
}

proc read_file {file} {
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    return $text
}

# ROUNDS
# A first repair and at most two more while the extracted route still
# fails.
set ::env(ECO_INPUT) $build/7_route.odb
set ::env(ECO_SPEF) $build/7_route.spef
set summary {}
set result "not repaired"
for {set round 1} {$round <= 3} {incr round} {
    run_session eco_repair $round
    set status [read_file $eco_dir/round${round}_status.txt]
    if {$status eq "clean"} {
        lappend summary "round $round: nothing under the margins"
        set result passed
        break
    }
    lassign $status - cells nets
    file delete $eco_dir/round${round}_released.txt
    run_session eco_route $round
    lassign [read_file $eco_dir/round${round}_route.txt] - violations - released
    if {$violations && $released} {
        run_session eco_route $round
        lassign [read_file $eco_dir/round${round}_route.txt] - violations - released
    }
    run_session eco_splice $round
    array set splice [read_file $eco_dir/round${round}_splice.txt]
    lappend summary "round $round: $cells cells changed, $nets nets routed, $violations router violations,\
        $splice(clock_nets_changed) clock nets with changed wires"
    set ::env(ECO_INPUT) $build/7_eco.odb
    set ::env(ECO_SPEF) $build/7_eco.spef
    if {$violations} {
        set result "router violations"
        break
    }
    if {!$splice(failed)} {
        set result passed
        break
    }
    set result "still failing after round $round"
}

# A database that needed no repair goes through as it is.
if {![file exists $build/7_eco.odb]} {
    file copy -force $build/7_route.odb $build/7_eco.odb
    file copy -force $build/7_route.spef $build/7_eco.spef
}

lappend summary "result: $result" "runtime [expr {([clock seconds] - $started) / 60}] min at $threads threads"
set channel [open $build/reports/eco_summary.rpt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
if {$result ne "passed"} {
    error "ECO: $result"
}
