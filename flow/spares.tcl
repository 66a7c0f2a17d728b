# ============================================================================
# spares.tcl  Spare cell groups for metal-only changes
# ============================================================================

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        fail "spares: no master $name"
    }
    return $master
}

proc spare_distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc centre_of_box {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# ----------------------------------------------------------------------------
# Contents of a group
# ----------------------------------------------------------------------------

# The flops copy the design's most common scan flop
set flop_counts [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        dict incr flop_counts $name
    }
}
if {![dict size $flop_counts]} {
    fail "spares: no scan flops in the block"
}
set flop_master [lindex [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {name count} $flop_counts {
    list $name $count}]]] 0 0]

set gate_kinds [list nand NAND2x1 2 nor NOR2x1 2 inv INVx1 2 and AND2x2 1 or OR2x2 1 \
                     aoi AOI21x1 1 oai OAI21x1 1 xor XOR2x1 1 buf BUFx4f 1]
set contents {}
set gate_inputs 0
foreach {kind cell count} $gate_kinds {
    set master [spare_master ${cell}_ASAP7_75t_R]
    for {set n 0} {$n < $count} {incr n} {
        lappend contents [list $kind$n $master]
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr gate_inputs $count
        }
    }
}
set flop_pins {D SI SE}
lappend contents [list flop0 [spare_master $flop_master]] [list flop1 [spare_master $flop_master]]

# The flops' pins get ties of their own, apart from the gates'
set tie_fanout $::env(TIE_FANOUT)
set gate_ties [expr {($gate_inputs + $tie_fanout - 1) / $tie_fanout}]
set flop_ties [expr {(2 * [llength $flop_pins] + $tie_fanout - 1) / $tie_fanout}]
set low_master  [spare_master TIELOx1_ASAP7_75t_R]
set high_master [spare_master TIEHIx1_ASAP7_75t_R]
for {set n 0} {$n < $gate_ties + $flop_ties} {incr n} {
    lappend contents [list tielo$n $low_master]
}
lappend contents [list tiehi0 $high_master]

# ----------------------------------------------------------------------------
# Footprint
# ----------------------------------------------------------------------------

# Three rows of cells side by side, as the detailed placer will roughly
# leave them
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set total_width [tcl::mathop::+ {*}[lmap entry $contents {[lindex $entry 1] getWidth}]]
set footprint {}
set row 0
set x 0
foreach entry $contents {
    lassign $entry kind master
    if {$x > 0 && $x + [$master getWidth] > $total_width / 3 + [$master getWidth] / 2} {
        incr row
        set x 0
    }
    lappend footprint [list $kind $master $x [expr {$row * $row_height}]]
    incr x [$master getWidth]
}
set footprint_width  [tcl::mathfunc::max {*}[lmap entry $footprint {
    expr {[lindex $entry 2] + [[lindex $entry 1] getWidth]}}]]
set footprint_height [expr {($row + 1) * $row_height}]
set half_width  [expr {$footprint_width / 2}]
set half_height [expr {$footprint_height / 2}]

# ----------------------------------------------------------------------------
# Lattice points
# ----------------------------------------------------------------------------

lassign [box_of [$block getCoreArea]] cx0 cy0 cx1 cy1
lassign [keepout_box] kx0 ky0 kx1 ky1
set spare_clearance [um $::env(SPARE_KEEPOUT_CLEARANCE)]
set keepout_zone [list [expr {$kx0 - $spare_clearance}] [expr {$ky0 - $spare_clearance}] \
                       [expr {$kx1 + $spare_clearance}] [expr {$ky1 + $spare_clearance}]]
set halo [um $::env(MACRO_HALO)]
set macro_zones [lmap inst [block_macros] {
    lassign [box_of $inst] x0 y0 x1 y1
    list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]
set row_boxes [lmap row [$block getRows] {box_of $row}]

proc spare_point_free {point} {
    lassign $point x y
    set box [list [expr {$x - $::half_width}] [expr {$y - $::half_height}] \
                  [expr {$x + $::half_width}] [expr {$y + $::half_height}]]
    if {[overlaps $box $::keepout_zone]} {
        return 0
    }
    foreach zone $::macro_zones {
        if {[overlaps $box $zone]} {
            return 0
        }
    }
    foreach row $::row_boxes {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Rows half a pitch apart, every second one shifted by half a pitch, put
# each point of the plane within half a pitch (x plus y) of a point. Points
# past the core's edge come in to it, which only brings them nearer to the
# core; one that lands within a quarter pitch of its neighbour is dropped.
set spare_pitch [um $::env(SPARE_PITCH)]
set step [expr {$spare_pitch / 2}]
set lattice {}
set dropped 0
set last_y ""
for {set row 0} {$cy0 + ($row - 1) * $step < $cy1} {incr row} {
    set y [expr {min(max($cy0 + $row * $step, $cy0 + $half_height), $cy1 - $half_height)}]
    if {$last_y ne "" && $y - $last_y < $step / 2} {
        continue
    }
    set last_y $y
    set last_x ""
    for {set x [expr {$cx0 + ($row % 2) * $step}]} {$x - $spare_pitch < $cx1} {incr x $spare_pitch} {
        set px [expr {min(max($x, $cx0 + $half_width), $cx1 - $half_width)}]
        if {$last_x ne "" && $px - $last_x < $step / 2} {
            continue
        }
        set last_x $px
        if {[spare_point_free [list $px $y]]} {
            lappend lattice [list $px $y]
        } else {
            incr dropped
        }
    }
}

# ----------------------------------------------------------------------------
# Points for uncovered logic
# ----------------------------------------------------------------------------

set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    lappend logic [list [$inst getName] {*}[centre_of_box [box_of $inst]]]
}

# The tree stage puts a clock tap and its delay buffers beside each SRAM
# clock pin, at the top of the cache channels among others, so those
# places are covered as if a cell stood there.
foreach inst [block_macros] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS)} {
            lassign [box_of $iterm] x0 y0 x1 y1
            lappend logic [list "[$inst getName]/[[$iterm getMTerm] getName]" \
                               [expr {$x0 - [um $::env(CLOCK_TAP_OFFSET)]}] [expr {($y0 + $y1) / 2}]]
        }
    }
}
set logic [lsort -integer -index 1 [lsort -integer -index 2 [lsort -dictionary -index 0 $logic]]]

# The first uncovered cell in a sweep from west to east takes a group at
# the centre of the uncovered cells within SPARE_RADIUS of it. That centre
# lies within the same radius of the cell, and draws the group into the
# bulk of the logic rather than onto its edge.
set spare_radius [um $::env(SPARE_RADIUS)]
set uncovered {}
foreach entry $logic {
    set covered 0
    foreach point $lattice {
        if {[spare_distance [lrange $entry 1 2] $point] <= $spare_radius} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend uncovered [lrange $entry 1 2]
    }
}

set points $lattice
set added 0
while {[llength $uncovered]} {
    set first [lindex $uncovered 0]
    set near [lmap place $uncovered {expr {[spare_distance $place $first] <= $spare_radius ? $place : [continue]}}]
    set x [expr {[tcl::mathop::+ {*}[lmap place $near {lindex $place 0}]] / [llength $near]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $near {lindex $place 1}]] / [llength $near]}]
    set point [list [expr {min(max($x, $cx0 + $half_width), $cx1 - $half_width)}] \
                    [expr {min(max($y, $cy0 + $half_height), $cy1 - $half_height)}]]

    # A point in a macro's halo or the keep-out's ring moves to the nearest
    # free place, 1 um steps out, as long as it still covers the first cell
    if {![spare_point_free $point]} {
        set moved ""
        for {set reach 1} {$reach <= $::env(SPARE_RADIUS) && $moved eq ""} {incr reach} {
            for {set dx -$reach} {$dx <= $reach && $moved eq ""} {incr dx} {
                foreach sign {-1 1} {
                    set dy [expr {$sign * ($reach - abs($dx))}]
                    set candidate [list [expr {[lindex $point 0] + [um $dx]}] [expr {[lindex $point 1] + [um $dy]}]]
                    if {$moved eq "" && [spare_distance $candidate $first] <= $spare_radius
                            && [spare_point_free $candidate]} {
                        set moved $candidate
                    }
                }
            }
        }
        if {$moved ne ""} {
            set point $moved
        }
    }
    lappend points $point
    incr added
    set uncovered [lmap place [lrange $uncovered 1 end] {
        expr {[spare_distance $place $point] <= $spare_radius ? [continue] : $place}
    }]
}

# ----------------------------------------------------------------------------
# Domain of each group
# ----------------------------------------------------------------------------

# A group's flops take clk_fabric when clk_fabric registers make up at
# least SPARE_FABRIC_SHARE of the registers within SPARE_REACH.
set spare_reach [um $::env(SPARE_REACH)]
set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [lsort -unique [lmap clock [get_property [sta::find_pin [$inst getName]/CLK] clocks] {get_name $clock}]]
    if {[llength $clocks] == 1} {
        lappend registers [list [lindex $clocks 0] {*}[centre_of_box [box_of $inst]]]
    }
}

set clock_nets [dict create]
foreach clock {clk_core clk_fabric} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "spares: no net on port $clock"
    }
    dict set clock_nets $clock [$port getNet]
}

proc group_domain {point} {
    set votes [dict create clk_core 0 clk_fabric 0]
    foreach register $::registers {
        if {[spare_distance $point [lrange $register 1 2]] <= $::spare_reach && [dict exists $votes [lindex $register 0]]} {
            dict incr votes [lindex $register 0]
        }
    }
    set fabric [dict get $votes clk_fabric]
    set total [expr {$fabric + [dict get $votes clk_core]}]
    return [expr {$fabric > 0 && $fabric >= $::env(SPARE_FABRIC_SHARE) * $total ? "clk_fabric" : "clk_core"}]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# dont_touch goes on last: odb refuses to connect a pin of a dont_touch
# instance or net, and global_connect passes such instances by.
set group 0
set kept {}
set domains [dict create clk_core 0 clk_fabric 0]
set spare_area 0
set spare_cells 0
foreach point $points {
    lassign $point px py
    set x0 [expr {$cx0 + (($px - $half_width - $cx0) / $site_width) * $site_width}]
    set y0 [expr {$cy0 + (($py - $half_height - $cy0) / $row_height) * $row_height}]

    set insts [dict create]
    foreach entry $footprint {
        lassign $entry kind master dx dy
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
        $inst setPlacementStatus PLACED
        dict set insts $kind $inst
        incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
        incr spare_cells
    }

    set ties {}
    for {set n 0} {$n < $gate_ties + $flop_ties} {incr n} {
        set net [odb::dbNet_create $block spare_${group}_low$n]
        [[dict get $insts tielo$n] findITerm L] connect $net
        lappend ties $net
    }

    set pin 0
    foreach {kind cell count} $gate_kinds {
        for {set n 0} {$n < $count} {incr n} {
            foreach iterm [[dict get $insts $kind$n] getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
                    $iterm connect [lindex $ties [expr {$pin / $tie_fanout}]]
                    incr pin
                }
            }
        }
    }

    set domain [group_domain $point]
    dict incr domains $domain
    set pin 0
    foreach kind {flop0 flop1} {
        set flop [dict get $insts $kind]
        [$flop findITerm CLK] connect [dict get $clock_nets $domain]
        foreach name $flop_pins {
            [$flop findITerm $name] connect [lindex $ties [expr {$gate_ties + $pin / $tie_fanout}]]
            incr pin
        }
    }

    # The flops stay free: the tree builder moves their clock pins
    dict for {kind inst} $insts {
        if {![string match flop* $kind]} {
            lappend kept $inst
        }
    }
    lappend kept {*}$ties
    incr group
}

global_connect
foreach object $kept {
    $object setDoNotTouch 1
}

set spare_area [expr {$spare_area / double([um 1]) / [um 1]}]
set report [open $report_dir/spares.rpt w]
puts $report "Spare cells of $::env(RUN_NAME)"
puts $report ""
puts $report [format "%-44s %12d" "lattice points kept" [llength $lattice]]
puts $report [format "%-44s %12d" "lattice points dropped" $dropped]
puts $report [format "%-44s %12d" "groups added for uncovered logic" $added]
puts $report [format "%-44s %12d" "groups" $group]
puts $report [format "%-44s %12d" "groups on clk_core" [dict get $domains clk_core]]
puts $report [format "%-44s %12d" "groups on clk_fabric" [dict get $domains clk_fabric]]
puts $report [format "%-44s %12d" "cells" $spare_cells]
puts $report [format "%-44s %12.1f um2" "cell area" $spare_area]
puts $report [format "%-44s %12s" "flop master" $flop_master]
close $report
puts [format "spares: %d groups (%d on the lattice, %d added), %d cells, %.1f um2, flops %d clk_core %d clk_fabric" \
    $group [llength $lattice] $added $spare_cells $spare_area \
    [expr {2 * [dict get $domains clk_core]}] [expr {2 * [dict get $domains clk_fabric]}]]
