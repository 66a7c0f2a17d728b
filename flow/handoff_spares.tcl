# ============================================================================
# handoff_spares.tcl  Spare-cell map of the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
set area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set clock [expr {[$inst findITerm CLK] eq "NULL" ? "-" : [clock_root_port [$inst findITerm CLK]]}]
    if {$clock eq ""} {
        utl::error FLW 102 "spare flop [$inst getName] is on no clock tree"
    }
    lappend rows [list $group [$inst getName] [$master getName] [expr {$x / $scale}] [expr {$y / $scale}] $clock]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $scale / $scale}]
}
if {![llength $rows]} {
    utl::error FLW 101 "no spare cells in $::env(HANDOFF_DB)"
}
set rows [lsort -integer -index 0 [lsort -dictionary -index 1 $rows]]

set channel [open $::env(HANDOFF_SPARES) w]
puts $channel "instance,cell,x_um,y_um,group,clock"
foreach row $rows {
    lassign $row group name cell x y clock
    puts $channel [format "%s,%s,%.3f,%.3f,%d,%s" $name $cell $x $y $group $clock]
}
close $channel

set groups [llength [lsort -unique [lmap row $rows {lindex $row 0}]]]
set channel [open $::env(HANDOFF_SPARE_SUMMARY) w]
puts $channel [format "%d %d %.1f" $groups [llength $rows] $area]
close $channel
puts [format "spares: %d groups, %d cells, %.1f um2" $groups [llength $rows] $area]
