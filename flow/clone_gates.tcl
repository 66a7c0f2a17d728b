# ============================================================================
# clone_gates.tcl  Wide clk_core clock gates copied per trunk-end tile
# ============================================================================

# Sourced by stitch.tcl before the chains are formed, so that each copy's
# flops stay together on a chain. The tiles are those of the designed tree's
# sixteen trunk ends (core_tree.tcl), found here from the same sink centre.

set clone_block [ord::get_db_block]
set clone_net [[$clone_block findBTerm $::env(CORE_TREE_CLOCK)] getNet]

proc clone_pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [box_of [$iterm getInst]] x0 y0 x1 y1
        return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    return [list $x $y]
}

# Sinks of the tree: register clock pins on the port net or behind a gate,
# and the SRAM clock pins
set gates {}
set points {}
foreach iterm [$clone_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend points [clone_pin_point $load]
            }
        }
    } else {
        lappend points [clone_pin_point $iterm]
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

# Trunk ends: a quarter of the core's width and height from the sink centre,
# then an eighth, with the centre row moved north of the keep-out
lassign [box_of [$clone_block getCoreArea]] cx0 cy0 cx1 cy1
set ax [expr {($cx1 - $cx0) / 4.0}]
set ay [expr {($cy1 - $cy0) / 4.0}]
set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
foreach obstruction [$clone_block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] ne $::env(CTS_WIRE_LAYER)} {
        continue
    }
    lassign [box_of [$obstruction getBBox]] bx0 by0 bx1 by1
    set clearance [um $::env(CORE_KEEPOUT_CLEARANCE)]
    if {$y > $by0 - $clearance && $y < $by1 + $clearance && $bx1 > $x - $ax && $bx0 < $x + $ax} {
        set y [expr {$by1 + $clearance}]
    }
}
set ends {}
foreach offset_x {-1.5 -0.5 0.5 1.5} {
    foreach offset_y {-1.5 -0.5 0.5 1.5} {
        lappend ends [list [expr {$x + $offset_x * $ax}] [expr {$y + $offset_y * $ay}]]
    }
}

proc clone_nearest {point points} {
    lassign $point x y
    set best 0
    set distance ""
    set index 0
    foreach other $points {
        set d [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
        if {$distance eq "" || $d < $distance} {
            set distance $d
            set best $index
        }
        incr index
    }
    return $best
}

# A gate whose registers span more than CORE_CLONE_SPAN (x plus y) gets a
# copy for each tile holding CORE_CLONE_SINKS of them, and the rest follow
# the nearest copy. Narrower gates keep their middle buffers near them.
# Gates in CORE_CLONE_KEEP stay whole: a copy far from the enable's driver
# would lengthen a path that already binds.
set whole [regexp -all -inline {\S+} $::env(CORE_CLONE_KEEP)]
set copies 0
foreach gate $gates {
    if {[$gate getName] in $whole} {
        puts "clone: [$gate getName] kept whole"
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set by_end [dict create]
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set point [clone_pin_point $iterm]
            dict lappend by_end [clone_nearest $point $ends] $iterm
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
    }
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set tiles {}
    dict for {end iterms} $by_end {
        if {[llength $iterms] >= $::env(CORE_CLONE_SINKS)} {
            lappend tiles [list $end [llength $iterms]]
        }
    }
    if {$span <= $::env(CORE_CLONE_SPAN) || [llength $tiles] < 2} {
        continue
    }
    set tiles [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $tiles]]
    set tile_ends [lmap tile $tiles {lindex $tile 0}]
    set tile_points [lmap end $tile_ends {lindex $ends $end}]

    set parts [dict create]
    dict for {end iterms} $by_end {
        foreach iterm $iterms {
            set owner [expr {$end in $tile_ends ? $end : [lindex $tile_ends [clone_nearest [clone_pin_point $iterm] $tile_points]]}]
            dict lappend parts $owner $iterm
        }
    }

    set sizes [list [llength [dict get $parts [lindex $tile_ends 0]]]]
    foreach end [lrange $tile_ends 1 end] {
        set copy [odb::dbInst_create $clone_block [$gate getMaster] [$gate getName]_tile$end]
        foreach pin {CLK ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        set copy_net [odb::dbNet_create $clone_block [$output getName]_tile$end]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        set xs {}
        set ys {}
        foreach iterm [dict get $parts $end] {
            $iterm disconnect
            $iterm connect $copy_net
            lassign [clone_pin_point $iterm] px py
            lappend xs $px
            lappend ys $py
        }
        $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $copy setPlacementStatus PLACED
        lappend sizes [llength $xs]
        incr copies
    }
    puts [format "clone: %s over %.0f um in %d parts of %s registers" \
        [$gate getName] $span [llength $tile_ends] [join $sizes /]]
}
puts "clone: $copies copies of [llength $gates] clk_core clock gates"

global_connect
set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
detailed_placement
