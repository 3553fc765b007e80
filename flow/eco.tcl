# Timing and electrical ECO

set directory $::env(ECO_DIR)
file mkdir $directory

# Run one round in a session of its own
# Extraction changes the database in memory, so each round writes its database before it extracts,
# and the next round starts from that file and the round's SPEF files.
proc run_round {round input} {
    global directory
    puts "eco: round $round from [file tail $input]"
    set ::env(ECO_ROUND) $round
    set ::env(ECO_ROUND_INPUT) $input
    file delete -force $directory/round_$round.summary
    exec openroad -no_init -exit -threads $::env(ECO_THREADS) $::env(PROJECT_DIR)/flow/eco_round.tcl \
        >& $directory/round_$round.log
    set handle [open $directory/round_$round.summary]
    set summary [read $handle]
    close $handle
    puts "eco: round $round: [misses $summary] misses, [negative_slack $summary] ns negative slack, [dict get $summary seconds] s"
    return $summary
}

# Count the endpoints, pins and nets that miss
# Antenna nets and router markers count as misses too: the closure run's round cleared 95 of 97
# antenna nets and every hold miss, and a rule that counted only timing and electrical misses dropped
# it for 34 more slew pins.
proc misses {summary} {
    set count [expr {[dict get $summary setup_endpoints] + [dict get $summary hold_endpoints]
        + [dict get $summary antenna_nets] + [dict get $summary router_markers]}]
    dict for {key value} $summary {
        if {[string match slew_* $key] || [string match capacitance_* $key]} {
            incr count $value
        }
    }
    return $count
}

# Add up the setup and hold TNS of every corner
proc negative_slack {summary} {
    set total 0.0
    dict for {key value} $summary {
        if {[string match *_tns_* $key]} {
            set total [expr {$total + $value}]
        }
    }
    return [format %.3f $total]
}

# Record of the stage for the sign-off steps: each round's figures and any round that failed
set record [open $directory/result.new w]
proc record {line} {
    global record
    puts $record $line
    puts "eco: $line"
}

# Measure the routed database as it comes
# A round that stops with an error is recorded as failed and dropped, and the stage hands on the best
# database so far, so that the finishing stage and the sign-off still run; the sign-off steps then
# fail on the record.
# ECO_FIRST_ROUND, when set above 1, continues an earlier run of the stage in the same folder from
# the round before it, whose database, summary and parasitics must be there; the record says so.
set first_round [expr {[info exists ::env(ECO_FIRST_ROUND)] ? $::env(ECO_FIRST_ROUND) : 1}]
set best_database $::env(ECO_INPUT)
if {$first_round > 1} {
    set previous [expr {$first_round - 1}]
    set best_database $directory/round_$previous.odb
    set handle [open $directory/round_$previous.summary]
    set best [read $handle]
    close $handle
    foreach file [list $best_database {*}[glob $directory/round_${previous}_*.spef]] {
        puts "eco: continuing from [file tail $file]"
    }
    record "round $previous: taken from an earlier run of this stage, [misses $best] misses, [negative_slack $best] ns negative slack, [dict get $best router_markers] router markers, [dict get $best antenna_nets] antenna nets"
} elseif {[catch {run_round 0 $::env(ECO_INPUT)} best]} {
    record "failed round 0: [lindex [split $best \n] 0]"
    set best [dict create setup_endpoints 1 hold_endpoints 0 antenna_nets 0 router_markers 0]
    set ::env(ECO_ROUNDS) 0
} else {
    record "round 0: [misses $best] misses, [negative_slack $best] ns negative slack, [dict get $best router_markers] router markers, [dict get $best antenna_nets] antenna nets"
}

# Repair while a round gains
# A round gains when it leaves fewer misses, or as many with less negative slack, and its routing
# has no more markers than the best so far. The next round starts from the last one that gained.
for {set round $first_round} {$round <= $::env(ECO_ROUNDS) && [misses $best] > 0} {incr round} {
    if {[catch {run_round $round $best_database} summary]} {
        record "failed round $round: [lindex [split $summary \n] 0]"
        break
    }
    record "round $round: [misses $summary] misses, [negative_slack $summary] ns negative slack, [dict get $summary router_markers] router markers, [dict get $summary antenna_nets] antenna nets"
    if {[dict get $summary router_markers] > [dict get $best router_markers]} {
        puts "eco: round $round leaves [dict get $summary router_markers] router markers, against [dict get $best router_markers], so it is dropped"
        break
    }
    if {[misses $summary] > [misses $best]
        || ([misses $summary] == [misses $best] && [negative_slack $summary] <= [negative_slack $best])} {
        puts "eco: round $round gains nothing, so it is dropped"
        break
    }
    set best $summary
    set best_database $directory/round_$round.odb
}

# Hand the best database to the finishing stage
file copy -force $best_database $::env(ECO_OUTPUT)
record "written [file tail $best_database] as [file tail $::env(ECO_OUTPUT)]"
close $record
file rename -force $directory/result.new $directory/result
