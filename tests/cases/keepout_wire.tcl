# ============================================================================
# keepout_wire.tcl  A block with one wire reaching into the keep-out
# ============================================================================

# CASE_WIRE "segment": an M3 segment across the keep-out's centre.
# CASE_WIRE "patch": an M3 segment 0.1 um above the keep-out, clear of it,
# with a patch rectangle that reaches 0.1 um into it.

read_db $::env(CASE_DB)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$tech getDbUnitsPerMicron]

set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] == 14 * $dbu && [$box getDY] == 14 * $dbu} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    puts "no 14 x 14 um keep-out"
    exit 1
}

set net ""
foreach candidate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] eq "NULL"} {
        set net $candidate
        break
    }
}
if {$net eq ""} {
    puts "no unrouted signal net"
    exit 1
}

set layer [$tech findLayer M3]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
set x0 [expr {[$keepout xMin] - $dbu}]
set x1 [expr {[$keepout xMax] + $dbu}]
if {$::env(CASE_WIRE) eq "segment"} {
    set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
    $encoder addPoint $x0 $y
    $encoder addPoint $x1 $y
} else {
    set y [expr {[$keepout yMax] + $dbu / 10}]
    $encoder addPoint $x0 $y
    $encoder addPoint $x1 $y
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {([$keepout xMin] + [$keepout xMax]) / 2}] $y
    $encoder addRect 0 [expr {-$dbu / 5}] 20 0
}
$encoder end
puts "$::env(CASE_WIRE): [$net getName] at y [expr {double($y) / $dbu}] um"

write_db $::env(CASE_OUT)
