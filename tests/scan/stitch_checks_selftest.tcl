# ============================================================================
# stitch_checks_selftest.tcl  Each scan chain check fails on a bad chain
# ============================================================================

source [file join [file dirname [info script]] ../../flow/common.tcl]

# Only the procs of the stage are read, so the stage itself does not run
set file [open [file join [file dirname [info script]] ../../flow/stitch.tcl]]
set command ""
foreach line [split [read $file] \n] {
    append command $line \n
    if {[info complete $command]} {
        if {[regexp {^\s*proc\s} $command]} {
            eval $command
        }
        set command ""
    }
}
close $file

read_db $::env(CASE_DB)
read_timing_views
read_constraints

set block        [ord::get_db_block]
set chain_count  $::env(SCAN_CHAINS)
set limit        0.10
set misses       0
set clock_of     [scan_flop_clocks]
set first_stages [synchronizer_first_stages $clock_of]

# Only the flow's own stop (FLW-0100) for the expected reason counts
proc expect_failure {name pattern} {
    set failed [catch {tee -quiet -variable output \
        [list check_chains $::chain_count $::clock_of $::first_stages $::limit]} message]
    if {!$failed} {
        puts "MISS $name: passed"
        incr ::misses
    } elseif {![string match "*FLW-0100*" $message] || ![string match $pattern $output]} {
        puts "MISS $name: failed for another reason: $message [string trim $output]"
        incr ::misses
    } else {
        puts "CAUGHT $name: [lindex [split [string trim $output] \n] 0]"
    }
    restore
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every connection that a case changes is put back after it
set undo {}

proc reconnect {term net} {
    lappend ::undo [list $term [$term getNet]]
    $term disconnect
    if {$net ne ""} {
        $term connect $net
    }
}

proc restore {} {
    foreach entry [lreverse $::undo] {
        lassign $entry term net
        $term disconnect
        if {$net ne "NULL"} {
            $term connect $net
        }
    }
    set ::undo {}
}

proc scan_input {name} {
    return [[$::block findInst $name] findITerm SI]
}

proc output_of {name} {
    return [[[$::block findInst $name] findITerm QN] getNet]
}

proc port {name} {
    return [$::block findBTerm $name]
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

lassign [check_chains $chain_count $clock_of $first_stages $limit] traced
puts "clean database: all checks pass"

set core {}
dict for {index entry} $traced {
    lassign $entry clock chain
    if {$clock eq "clk_fabric"} {
        set fabric $index
        set fabric_chain $chain
    } else {
        lappend core $index
    }
}
lassign $core first second
set first_chain  [lindex [dict get $traced $first] 1]
set second_chain [lindex [dict get $traced $second] 1]

# A flop taken out of its chain and left with an open scan input
reconnect [scan_input [lindex $first_chain 11]] [output_of [lindex $first_chain 9]]
reconnect [scan_input [lindex $first_chain 10]] ""
expect_failure "flop left out of every chain" "*scan flops in no chain*"

# A fabric flop moved into a core chain
set moved [lindex $fabric_chain 10]
reconnect [scan_input [lindex $fabric_chain 11]] [output_of [lindex $fabric_chain 9]]
reconnect [scan_input $moved] [output_of [lindex $first_chain 10]]
reconnect [scan_input [lindex $first_chain 11]] [output_of $moved]
expect_failure "chain on two clocks" "*on 2 clocks*"

# The first chain cut after 100 flops, its tail put in front of the second
reconnect [port "scan_out\[$first\]"] [output_of [lindex $first_chain 99]]
reconnect [scan_input [lindex $first_chain 100]] [[port "scan_in\[$second\]"] getNet]
reconnect [scan_input [lindex $second_chain 0]] [output_of [lindex $first_chain end]]
expect_failure "chains out of balance" "*% apart*"

# A synchronizer first stage moved from inside its chain to the end
foreach index [dict keys $traced] {
    set chain [lindex [dict get $traced $index] 1]
    foreach name [lrange $chain 1 end-1] {
        if {$name in $first_stages} {
            break
        }
    }
    if {$name in $first_stages} {
        break
    }
}
set position [lsearch -exact $chain $name]
reconnect [scan_input [lindex $chain [expr {$position + 1}]]] [output_of [lindex $chain [expr {$position - 1}]]]
reconnect [scan_input $name] [output_of [lindex $chain end]]
reconnect [port "scan_out\[$index\]"] [output_of $name]
expect_failure "chain ending on a synchronizer first stage" "*first stage*at an end*"

# A spare flop put between two flops of a chain. Its tie net is dont_touch,
# which odb enforces on disconnect too, so the flag is lifted meanwhile.
set spares [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[is_spare [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $spares]} {
    puts "MISS spare flop in a chain: no spare flops in the database"
    incr misses
} else {
    set spare [lindex $spares 0]
    set tie [[scan_input $spare] getNet]
    $tie setDoNotTouch 0
    set link [odb::dbNet_create $block selftest_spare_link]
    reconnect [[$block findInst $spare] findITerm QN] $link
    reconnect [scan_input $spare] [output_of [lindex $second_chain 20]]
    reconnect [scan_input [lindex $second_chain 21]] $link
    expect_failure "spare flop in a chain" "*holds the spare flop*"
    $tie setDoNotTouch 1
    odb::dbNet_destroy $link
}

check_chains $chain_count $clock_of $first_stages $limit
puts "restored database: all checks pass"

if {$misses} {
    puts "stitch checks: $misses bad chains passed"
    exit 1
}
puts "stitch checks: every bad chain was caught"
