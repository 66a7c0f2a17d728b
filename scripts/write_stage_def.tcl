# ============================================================================
# write_stage_def.tcl  One stage database as DEF and a dump of the rest
# ============================================================================

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)

# DEF leaves out global-route guides and dont_touch, so they are listed too
set block [ord::get_db_block]
set dump [open $::env(STAGE_DUMP) w]
foreach inst [$block getInsts] {
    puts $dump [list INSTANCE [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [$inst getPlacementStatus] [$inst getLocation] [$inst isDoNotTouch]]
}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    puts $dump [list NET [$net getName] [$net getSigType] [$net getWireType] [$net isDoNotTouch] \
        [expr {$rule eq "NULL" ? "-" : [$rule getName]}]]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $dump [list GUIDE [$net getName] [[$guide getLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $dump
