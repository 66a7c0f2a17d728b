# ============================================================================
# spare_checks_selftest.tcl  Each spare check fails on a bad group
# ============================================================================

source [file join [file dirname [info script]] ../../flow/common.tcl]

# Only the procs and settings of the check are read, so its verdict does
# not run
set file [open [file join [file dirname [info script]] ../../scripts/check_spares.tcl]]
set command ""
foreach line [split [read $file] \n] {
    append command $line \n
    if {[info complete $command]} {
        if {[regexp {^\s*(proc|set)\s} $command]} {
            eval $command
        }
        set command ""
    }
}
close $file

# The database is read into memory and never written back
read_db $::env(CASE_DB)
set block  [ord::get_db_block]
set misses 0

proc expect_failure {name item} {
    set ::clock_roots [dict create]
    set caught ""
    set others {}
    foreach verdict [spare_verdicts] {
        lassign $verdict verdict_item problems
        if {$verdict_item eq $item && [llength $problems]} {
            set caught [lindex $problems 0]
        } elseif {[llength $problems]} {
            lappend others $verdict_item
        }
    }
    if {$caught eq ""} {
        puts "MISS $name: $item passed"
        incr ::misses
    } else {
        puts "CAUGHT $name: $item, $caught[expr {[llength $others] ? " (also $others)" : ""}]"
    }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# odb refuses to reconnect a pin of a dont_touch instance or net, so the
# flags are lifted around each edit and put back before the checks.
proc rewire {term net} {
    set touched {}
    foreach object [list [$term getInst] [$term getNet] $net] {
        if {$object ne "" && $object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend touched $object
        }
    }
    set old [$term getNet]
    $term disconnect
    if {$net ne "" && $net ne "NULL"} {
        $term connect $net
    }
    foreach object $touched {
        $object setDoNotTouch 1
    }
    return $old
}

proc remove_inst {inst} {
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
    set touched [lmap net $nets {expr {[$net isDoNotTouch] ? $net : [continue]}}]
    foreach net $touched {
        $net setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $touched {
        $net setDoNotTouch 1
    }
}

proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        puts "MISS: no instance $name"
        exit 1
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

set ::clock_roots [dict create]
set clean [spare_verdicts]
foreach verdict $clean {
    lassign $verdict item problems
    if {[llength $problems]} {
        puts "MISS clean database: $item fails, [lindex $problems 0]"
        exit 1
    }
}
set groups [spare_groups]
puts "clean database: all checks pass, [dict size $groups] groups"
lassign [dict keys $groups] first second

# A gate moved into the keep-out
set inst [spare spare_${first}_nand0]
set place [$inst getLocation]
lassign [keepout_box] x0 y0
$inst setLocation [expr {$x0 + [um 2]}] [expr {$y0 + [um 2]}]
expect_failure "gate in the keep-out" places
$inst setLocation {*}$place

# A gate left free for the resizer
$inst setDoNotTouch 0
expect_failure "gate not dont_touch" dont_touch
$inst setDoNotTouch 1

# An input moved to the tie of another group
set term [$inst findITerm A]
set old [rewire $term [[[spare spare_${second}_tielo0] findITerm L] getNet]]
expect_failure "input on another group's tie" ties
rewire $term $old

# An output put to use
set net [odb::dbNet_create $block selftest_spare_out]
set output [[spare spare_${first}_inv0] findITerm Y]
set load [[spare spare_${first}_inv1] findITerm A]
rewire $output $net
set old [rewire $load $net]
expect_failure "output connected" outputs
rewire $load $old
rewire $output ""
odb::dbNet_destroy $net

# A spare flop fed from a chain flop's output
set flop [spare spare_${first}_flop0]
foreach chained [$block getInsts] {
    if {[string match SDFH* [[$chained getMaster] getName]] && ![string match spare_* [$chained getName]]
            && [[$chained findITerm QN] getNet] ne "NULL"} {
        break
    }
}
set old [rewire [$flop findITerm SI] [[$chained findITerm QN] getNet]]
expect_failure "spare flop in a scan chain" scan
rewire [$flop findITerm SI] $old

# A spare flop clocked from its tie
set old [rewire [$flop findITerm CLK] [[[spare spare_${first}_tielo0] findITerm L] getNet]]
expect_failure "spare flop off the clock trees" clocks
rewire [$flop findITerm CLK] $old

# A group without its XOR
remove_inst [spare spare_${second}_xor0]
expect_failure "group missing a cell" contents

# The group whose loss leaves logic farthest from the others is deleted
set ::clock_roots [dict create]
set groups [spare_groups]
set centres [lmap {group members} $groups {list $group {*}[group_centre $members]}]
set loss [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set gaps [lsort -integer -index 1 [lmap entry $centres {
        lassign $entry group gx gy
        list $group [expr {abs($gx - $x) + abs($gy - $y)}]
    }]]
    lassign [lindex $gaps 0] nearest
    set second_gap [lindex $gaps 1 1]
    if {![dict exists $loss $nearest] || $second_gap > [dict get $loss $nearest]} {
        dict set loss $nearest $second_gap
    }
}
set worst [lindex [lsort -integer -decreasing -index 1 [lsort -integer -index 0 [lmap {group gap} $loss {list $group $gap}]]] 0 0]
foreach inst [concat {*}[dict values [dict get $groups $worst]]] {
    remove_inst $inst
}
expect_failure "group $worst deleted" cover

if {$misses} {
    puts "spare checks: $misses bad groups passed"
    exit 1
}
puts "spare checks: every bad group was caught"
