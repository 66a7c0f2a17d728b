# ============================================================================
# image.tcl  Picture of a placed or routed block
# ============================================================================

read_db $::env(RUN_DIR)/$::env(IMAGE_DB)

# Display settings hold only inside the (offscreen) window. On a routed
# block the signal wires are shown; the supply grid would hide them.
set routed [expr {[string match final* $::env(IMAGE_DB)]}]
gui::show {
    gui::set_display_controls "Nets/*" visible $routed
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    if {[info exists ::env(IMAGE_MARK)]} {
        gui::set_display_controls "Nets/*" visible false
        select -type Inst -name $::env(IMAGE_MARK) -highlight 0
    }
    gui::fit
    save_image -width 1000 $::env(IMAGE_PNG)
} false
