# ============================================================================
# change_one_cell.tcl  A floorplan with one macro moved or marked
# ============================================================================

read_db $::env(CASE_DB)

set block [ord::get_db_block]
set changed ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] isBlock]} {
        set changed $inst
        break
    }
}
if {$changed eq ""} {
    puts "no macro to change"
    exit 1
}

# A move shows in the DEF; dont_touch shows only in the dump beside it
if {$::env(CASE_CHANGE) eq "move"} {
    set site [[lindex [$block getRows] 0] getSite]
    lassign [$changed getLocation] x y
    $changed setPlacementStatus PLACED
    $changed setLocation [expr {$x + [$site getWidth]}] $y
} else {
    $changed setDoNotTouch 1
}
puts "$::env(CASE_CHANGE): [$changed getName]"

write_db $::env(CASE_OUT)
