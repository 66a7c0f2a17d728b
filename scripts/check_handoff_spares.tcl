# ============================================================================
# check_handoff_spares.tcl  Spare-cell map against the routed database
# ============================================================================

if {![file exists $::env(HANDOFF_DB)] || ![file exists $::env(HANDOFF_SPARES)]} {
    puts "check_handoff_spares: FAIL missing $::env(HANDOFF_DB) or $::env(HANDOFF_SPARES)"
    exit 1
}
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

set expected [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        lassign [$inst getLocation] x y
        set clock [expr {[$inst findITerm CLK] eq "NULL" ? "-" : [clock_root_port [$inst findITerm CLK]]}]
        dict set expected [$inst getName] [list [[$inst getMaster] getName] [expr {$x / $scale}] [expr {$y / $scale}] $group $clock]
    }
}

set problems {}
set channel [open $::env(HANDOFF_SPARES)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $lines 0] ne "instance,cell,x_um,y_um,group,clock"} {
    lappend problems "header is '[lindex $lines 0]'"
}
set seen [dict create]
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line ,]
    lassign $fields name cell x y group clock
    if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]
            || ![string is integer -strict $group]} {
        lappend problems "line $number does not parse: $line"
        continue
    }
    if {[dict exists $seen $name]} {
        lappend problems "line $number repeats $name"
        continue
    }
    dict set seen $name 1
    if {![dict exists $expected $name]} {
        lappend problems "line $number: $name is no spare cell of the database"
        continue
    }
    lassign [dict get $expected $name] db_cell db_x db_y db_group db_clock
    if {$cell ne $db_cell || abs($x - $db_x) > 0.0005 || abs($y - $db_y) > 0.0005 || $group != $db_group
            || $clock ne $db_clock || $clock eq ""} {
        lappend problems "line $number: $line, database $db_cell at $db_x $db_y in group $db_group on '$db_clock'"
    }
}
foreach name [lsort -dictionary [dict keys $expected]] {
    if {![dict exists $seen $name]} {
        lappend problems "$name is missing from the map"
    }
}
if {![dict size $expected]} {
    lappend problems "no spare cells in the database"
}

if {[llength $problems]} {
    puts [join [lrange $problems 0 19] \n]
    puts "check_handoff_spares: FAIL [llength $problems] problems"
    exit 1
}
set groups [llength [lsort -unique [lmap {name entry} $expected {lindex $entry 3}]]]
puts "spares: PASS [dict size $expected] cells in $groups groups as in the database"
