# ============================================================================
# eco1_image.tcl  Picture of the ECO region with the new cells marked
# ============================================================================

read_db $::env(IMAGE_DB)

# New cells: the cone, the new registers and gates, hold buffers and fill
set block [ord::get_db_block]
set new_cells {}
foreach inst [$block getInsts] {
    if {[string match {eco1_*} [$inst getName]] || [string match {u_ahb_slave.u_irq_coalesce.*} [$inst getName]]} {
        lappend new_cells $inst
    }
}
if {![llength $new_cells]} {
    error "no ECO cell in $::env(IMAGE_DB)"
}

# The view frames the cone and the new registers; hold buffers outside it
# are left out of the picture.
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $new_cells {
    if {[string match {eco1_hold*} [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set scale [$block getDbUnitsPerMicron]
set margin [expr {4 * $scale}]
set area [list [expr {($x0 - $margin) / double($scale)}] [expr {($y0 - $margin) / double($scale)}] \
               [expr {($x1 + $margin) / double($scale)}] [expr {($y1 + $margin) / double($scale)}]]

# Wires are hidden and the new cells highlighted, so that they stand out
# among the start cells.
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach inst $new_cells {
        select -type Inst -name [$inst getName] -highlight 0
    }
    save_image -area $area -width 1200 $::env(IMAGE_PNG)
} false
puts "image: [llength $new_cells] new cells in ($area) um"
