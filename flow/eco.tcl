set build $::env(FLOW_BUILD)
set root $::env(PTW_ROOT)
set eco_dir $build/eco
file mkdir $eco_dir $build/reports $build/logs
set threads [ord::thread_count]
set started [clock seconds]

# SESSIONS
# Repair, routing, the splice, the check and extraction each run in an
# OpenROAD session of their own, at the driver's thread count: the router
# works on a scratch copy read from DEF, and extraction rewrites the wires
# of the session it runs in.
proc run_session {stage round {try 0}} {
    set ::env(ECO_ROUND) $round
    set ::env(ECO_TRY) $try
    set log $::build/logs/${stage}_$round
    if {$try} {
        append log _$try
    }
    puts "ECO: round $round, $stage [expr {$try ? "try $try " : ""}]([clock format [clock seconds] -format %T])"
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::threads -log $log.log \
                    $::root/flow/$stage.tcl > $log.stdout 2>@1} message]} {
        error "$stage of round $round failed, see $log.stdout: $message"
    }
}

proc read_file_or_empty {file} {
    if {![file exists $file]} {
        return ""
    }
    return [read_file $file]
}

proc read_file {file} {
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    return $text
}

# ROUNDS
# A first repair and at most two more while the extracted route still
# fails. Each round routes its nets in up to four tries: a try whose route
# leaves a violation releases the signal nets beside it, which the next
# try routes again with the ECO's own, and a try whose spliced database
# fails the check gives the next try a keep-out at each marker, or, where
# a keep-out would stand by a pin of a routed net, releases the marker's
# held nets.
file delete -force $build/7_eco.odb $build/7_eco.spef
set input_odb $build/7_route.odb
set input_spef $build/7_route.spef
set summary {}
set result "not repaired"
set max_tries 4
for {set round 1} {$round <= 3} {incr round} {
    set ::env(ECO_INPUT) $input_odb
    set ::env(ECO_SPEF) $input_spef
    run_session eco_repair $round
    set status [read_file $eco_dir/round${round}_status.txt]
    if {$status eq "clean"} {
        lappend summary "round $round: nothing under the margins"
        set result passed
        break
    }
    lassign $status - cells nets
    file delete $eco_dir/round${round}_released.txt $eco_dir/round${round}_keepouts.txt
    set clean 0
    # A round of threshold swaps only changes no pin, so it has no net to
    # route (run R12's first ECO: 21 swaps; the router stopped with
    # DRT-0626 on an empty guide set). Its database is spliced with no
    # wires, and the clock wires and timing are read as for any round.
    if {$nets == 0} {
        close [open $eco_dir/round${round}_wires.txt w]
        run_session eco_splice $round 1
        lappend summary "round $round: no net to route"
        set clean 1
    }
    for {set try 1} {!$clean && $try <= $max_tries} {incr try} {
        run_session eco_route $round $try
        lassign [read_file $eco_dir/round${round}_route.txt] - violations - released
        if {$violations} {
            lappend summary "round $round try $try: $violations router violations, $released nets released"
            if {!$released} {
                break
            }
            continue
        }
        run_session eco_splice $round $try
        run_session eco_check $round $try
        array set check [read_file $eco_dir/round${round}_check_$try.txt]
        lappend summary "round $round try $try: 0 router violations, $check(markers) markers and $check(rule) rule spacing violations on the spliced database, $check(keepouts) keep-outs, $check(released) held nets released"
        if {!$check(markers) && !$check(rule)} {
            set clean 1
            break
        }
        if {!$check(keepouts) && !$check(released)} {
            break
        }
    }
    if {!$clean} {
        set result "route violations left in round $round"
        break
    }
    run_session eco_time $round
    array set splice [read_file $eco_dir/round${round}_splice.txt]
    lappend summary "round $round: $cells cells changed, $nets nets routed and [llength [split [read_file_or_empty $eco_dir/round${round}_released.txt] \n]] released, $splice(clock_nets_changed) clock nets with changed wires"
    set input_odb $eco_dir/round${round}_final.odb
    set input_spef $eco_dir/round${round}_final.spef
    file rename -force $eco_dir/spliced.odb $input_odb
    file rename -force $eco_dir/spliced.spef $input_spef
    if {$splice(clock_nets_changed)} {
        set result "clock wires changed in round $round"
        break
    }
    if {!$splice(failed)} {
        set result passed
        break
    }
    set result "still failing after round $round"
}

# The final stage takes the ECO's database only when every round routed
# clean and timing, slew and the clock wires passed; a route that needed
# no repair goes through as it is.
if {$result eq "passed"} {
    file copy -force $input_odb $build/7_eco.odb
    file copy -force $input_spef $build/7_eco.spef
}

lappend summary "result: $result" "runtime [expr {([clock seconds] - $started) / 60}] min at $threads threads"
set channel [open $build/reports/eco_summary.rpt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
if {$result ne "passed"} {
    error "ECO: $result"
}
