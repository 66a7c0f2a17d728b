# ============================================================================
# check_floorplan.tcl  Placed block against the floorplan targets
# ============================================================================

# Targets of the floorplan; the tolerances are those of the grids that the
# flow snaps to.
set target_utilization   0.52
set utilization_margin   0.01
set target_aspect        1.70
set aspect_margin        0.02
set keepout_size         14.0
set keepout_center       {0.60 0.40}
set keepout_margin       0.30
set min_channel          14.0
set buffer_channel       24.0
set lookup_band          {40.0 80.0}
set routing_layers       {M2 M7}
set pin_sides {
    lk_*   west  {M4 M6}
    rt_*   west  {M4 M6}
    mem_*  east  {M4 M6}
    ahb_*  south {M5 M7}
    irq    south {M5 M7}
    clk_*  south {M5 M7}
    rst_*  south {M5 M7}
    scan_* south {M5 M7}
}

set run_dir   $::env(RUN_DIR)
set placed    [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$run_dir/5_place.odb"}]
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$run_dir/2_floorplan.odb"}]

set failures 0
proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc open_block {path} {
    if {![file exists $path]} {
        puts "FAIL input: $path is missing"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc box {object} {
    if {[catch {$object getBBox} shape]} {
        set shape $object
    }
    set scale [expr {double([[$::block getTech] getDbUnitsPerMicron])}]
    return [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / $scale}}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# Routed wires. dbWire's getBBox returns an optional that Tcl cannot read,
# so segments and vias come from the wire path iterator, with their own
# widths and extensions, and patch rectangles from the wire decoder, whose
# offsets Tcl cannot read either: they are taken from the wire's raw data,
# where each patch is the opcode 14 and its four offsets, in the order in
# which the decoder meets them. Returns the shapes that overlap the box.
set wire_path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]
set wire_decoder [odb::dbWireDecoder]
proc wire_shapes_in {wire area} {
    set scale [expr {double([[$::block getTech] getDbUnitsPerMicron])}]
    set found {}
    $::wire_path_itr begin $wire
    while {[$::wire_path_itr getNextPath $::wire_path]} {
        while {[$::wire_path_itr getNextShape $::wire_path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::wire_path_shape]
            set rect [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / $scale}}]
            if {[overlaps $rect $area]} {
                lappend found $rect
            }
        }
    }
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    $::wire_decoder begin $wire
    set point {}
    set patch 0
    # Decoder opcodes: 4 POINT, 5 POINT_EXT, 8 RECT, 12 END_DECODE.
    while {[set op [$::wire_decoder next]] != 12} {
        if {$op == 4 || $op == 5} {
            set point [lrange [$::wire_decoder getPoint] 0 1]
        } elseif {$op == 8} {
            if {$point eq {} || $patch >= [llength $patches]} {
                error "patch rectangle [expr {$patch + 1}] of [[$wire getNet] getName] has no point or offsets"
            }
            lassign $point px py
            lassign [lindex $patches $patch] dx0 dy0 dx1 dy1
            set rect [list [expr {($px + $dx0) / $scale}] [expr {($py + $dy0) / $scale}] \
                           [expr {($px + $dx1) / $scale}] [expr {($py + $dy1) / $scale}]]
            if {[overlaps $rect $area]} {
                lappend found $rect
            }
            incr patch
        }
    }
    if {$patch != [llength $patches]} {
        error "[[$wire getNet] getName]: the decoder met $patch patch rectangles, the raw data holds [llength $patches]"
    }
    return $found
}

proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ox0 <= $ix0 + 1e-6 && $oy0 <= $iy0 + 1e-6 && $ox1 >= $ix1 - 1e-6 && $oy1 >= $iy1 - 1e-6}]
}

proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# ----------------------------------------------------------------------------
# Utilization and shape at the floorplan
# ----------------------------------------------------------------------------

set block [open_block $floorplan]
set core  [box [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TAPCELL* [$master getName]]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / pow([[$block getTech] getDbUnitsPerMicron], 2)}]
    }
}
set utilization [expr {$area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] "utilization at the floorplan" \
    [format "%.3f, target %.2f +/- %.2f" $utilization $target_utilization $utilization_margin]
set floorplan_die [box [$block getDieArea]]

# ----------------------------------------------------------------------------
# Placed block
# ----------------------------------------------------------------------------

set block [open_block $placed]
set tech  [$block getTech]
set die   [box [$block getDieArea]]
set core  [box [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

verdict [expr {$die eq $floorplan_die}] "die" [format "%.3f x %.3f um, as at the floorplan" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_margin}] "aspect ratio" \
    [format "%.3f of the outline, target %.2f +/- %.2f" $aspect $target_aspect $aspect_margin]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keepout {}
foreach blockage [$block getBlockages] {
    lassign [box $blockage] x0 y0 x1 y1
    if {abs($x1 - $x0 - $keepout_size) < 0.01 && abs($y1 - $y0 - $keepout_size) < 0.01} {
        lappend keepout [list $x0 $y0 $x1 $y1]
    }
}
verdict [expr {[llength $keepout] == 1}] "keep-out size" \
    "[llength $keepout] placement blockage of $keepout_size x $keepout_size um"
if {[llength $keepout] == 1} {
    set keepout [lindex $keepout 0]
    lassign $keepout x0 y0 x1 y1
    lassign $keepout_center fraction_x fraction_y
    set want_x [expr {$die_x0 + $fraction_x * ($die_x1 - $die_x0)}]
    set want_y [expr {$die_y0 + $fraction_y * ($die_y1 - $die_y0)}]
    set offset [expr {max(abs(($x0 + $x1) / 2 - $want_x), abs(($y0 + $y1) / 2 - $want_y))}]
    verdict [expr {$offset <= $keepout_margin}] "keep-out position" \
        [format "centre %.3f %.3f um, %.3f um from %.0f%% across and %.0f%% up" \
            [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $offset [expr {100 * $fraction_x}] [expr {100 * $fraction_y}]]

    set missing {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set covered 0
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[$shape getTechLayer] eq $layer && [covers [box $shape] $keepout]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend missing [$layer getName]
        }
    }
    verdict [expr {[llength $missing] == 0}] "keep-out obstructions" \
        [expr {[llength $missing] ? "no routing obstruction on $missing" : "every routing layer obstructed"}]

    set inside {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [box $inst] $keepout]} {
            lappend inside [$inst getName]
        }
    }
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[overlaps [box $shape] $keepout]} {
                    lappend inside "[$net getName] supply shape"
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [llength [wire_shapes_in $wire $keepout]] > 0} {
            lappend inside "[$net getName] wire"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[overlaps [box $shape] $keepout]} {
                    lappend inside "pin [$bterm getName]"
                }
            }
        }
    }
    verdict [expr {[llength $inside] == 0}] "keep-out empty" \
        [expr {[llength $inside] ? "[llength $inside] objects inside, first [lrange $inside 0 4]" : "no cell, wire or pin inside"}]
}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

set wrong {}
set checked 0
set lookup_top 0.0
set retarget_bottom $die_y1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set rule {}
    foreach {pattern side layers} $pin_sides {
        if {[string match $pattern $name]} {
            set rule [list $side $layers]
            break
        }
    }
    if {$rule eq {}} {
        lappend wrong "$name has no side"
        continue
    }
    lassign $rule side layers
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lassign [box $shape] x0 y0 x1 y1
            set at [dict create west [expr {$x0 <= $die_x0 + 1e-6}] east [expr {$x1 >= $die_x1 - 1e-6}] \
                                south [expr {$y0 <= $die_y0 + 1e-6}] north [expr {$y1 >= $die_y1 - 1e-6}]]
            set layer [[$shape getTechLayer] getName]
            if {![dict get $at $side] || $layer ni $layers} {
                lappend wrong "$name on $layer at [format %.2f,%.2f $x0 $y0]"
            }
            if {[string match lk_* $name]} {
                set lookup_top [expr {max($lookup_top, $y1)}]
                if {$y0 < [lindex $lookup_band 0] || $y1 > [lindex $lookup_band 1]} {
                    lappend wrong "$name at y [format %.2f $y0], outside $lookup_band"
                }
            }
            if {[string match rt_* $name]} {
                set retarget_bottom [expr {min($retarget_bottom, $y0)}]
            }
            incr checked
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name has no pin"
    }
}
if {$retarget_bottom < $lookup_top} {
    lappend wrong [format "rt_* pins reach down to %.2f um, below the lookup pins' top %.2f um" $retarget_bottom $lookup_top]
}
verdict [expr {[llength $wrong] == 0 && $checked > 0}] "pins by edge" \
    [expr {[llength $wrong] ? "[llength $wrong] wrong, first: [lrange $wrong 0 4]" : "$checked pins on their edges and layers"}]

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Each clock pin within a few tracks of the point under its sinks' centre
set clock_pin_margin 3.0
set misplaced {}
if {![info exists ::env(CLOCK_PIN_X)] || [llength $::env(CLOCK_PIN_X)] == 0} {
    lappend misplaced "CLOCK_PIN_X is not set"
} else {
    foreach {clock target} $::env(CLOCK_PIN_X) {
        set bterm [$block findBTerm $clock]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend misplaced "$clock has no pin"
            continue
        }
        lassign [box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {abs($centre - $target) > $clock_pin_margin || $y0 > $die_y0 + 1e-6} {
            lappend misplaced [format "%s at %.2f,%.2f, target %.1f on the south edge" $clock $centre $y0 $target]
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] "clock pins" \
    [expr {[llength $misplaced] ? [join $misplaced {; }] : "within $clock_pin_margin um of $::env(CLOCK_PIN_X)"}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set buffers [macros_of $block fakeregfile_64x64]
set ways    [macros_of $block fakeram_256x64]
set tags    [macros_of $block fakeram_256x128]
set want {}
foreach name [lrange $buffers 0 3] { lappend want $name MY }
foreach name [lrange $buffers 4 7] { lappend want $name R0 }
foreach name $ways { lappend want $name MY }
foreach name $tags { lappend want $name R0 }
set wrong {}
foreach {name orientation} $want {
    set inst [$block findInst $name]
    if {[$inst getOrient] ne $orientation} {
        lappend wrong "$name is [$inst getOrient], not $orientation"
    }
}
verdict [expr {[llength $buffers] == 8 && [llength $ways] == 4 && [llength $tags] == 1 && [llength $wrong] == 0}] \
    "macro orientations" [expr {[llength $wrong] ? $wrong : "8 register files, 4 ways and 1 tag array as planned"}]

set boxes [dict create]
foreach name [concat $buffers $ways $tags] {
    dict set boxes $name [box [$block findInst $name]]
}
set site_width 0.054
set west_column [lmap name [lrange $buffers 0 3] {lindex [dict get $boxes $name] 2}]
set east_column [lmap name [lrange $buffers 4 7] {lindex [dict get $boxes $name] 0}]
set east_gap [expr {$core_x1 - [lindex [dict get $boxes [lindex $buffers 4]] 2]}]
set channel [expr {[lindex $east_column 0] - [lindex $west_column 0]}]
set tops [lmap name [list [lindex $buffers 0] [lindex $buffers 4] [lindex $ways 0] [lindex $ways 2] [lindex $tags 0]] {
    expr {$core_y1 - [lindex [dict get $boxes $name] 3]}
}]
verdict [expr {$east_gap < $site_width && abs($channel - $buffer_channel) < $site_width
               && [llength [lsort -unique $west_column]] == 1 && [llength [lsort -unique $east_column]] == 1
               && [tcl::mathfunc::max {*}$tops] < 0.3}] "macro columns" \
    [format "frame buffer %.3f um from the east edge, channel %.3f um; tops %s um below the north edge" \
        $east_gap $channel [lmap gap $tops {format %.3f $gap}]]

# Facing gaps under the minimum must be closed by placement blockages
set obstacles [dict values $boxes]
if {[llength $keepout] == 4} {
    lappend obstacles $keepout
}
set gaps {}
foreach a $obstacles {
    lassign $a ax0 ay0 ax1 ay1
    lappend gaps [list [expr {$ay0 - $core_y0}] [list $ax0 $core_y0 $ax1 $ay0]]
    lappend gaps [list [expr {$core_y1 - $ay1}] [list $ax0 $ay1 $ax1 $core_y1]]
    lappend gaps [list [expr {$ax0 - $core_x0}] [list $core_x0 $ay0 $ax0 $ay1]]
    lappend gaps [list [expr {$core_x1 - $ax1}] [list $ax1 $ay0 $core_x1 $ay1]]
    foreach b $obstacles {
        lassign $b bx0 by0 bx1 by1
        if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
            lappend gaps [list [expr {$bx0 - $ax1}] [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]]
        }
        if {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
            lappend gaps [list [expr {$by0 - $ay1}] [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]]
        }
    }
}
set blockages [lmap blockage [$block getBlockages] {box $blockage}]
set open {}
set narrowest 1e9
foreach gap $gaps {
    lassign $gap width strip
    set clear 1
    foreach other $obstacles {
        if {[overlaps $strip $other]} {
            set clear 0
        }
    }
    if {!$clear || $width <= 1e-6} {
        continue
    }
    if {$width < $min_channel} {
        set closed 0
        foreach blockage $blockages {
            if {[covers $blockage $strip]} {
                set closed 1
            }
        }
        if {!$closed} {
            lappend open [format "%.3f um at %s" $width [lmap value $strip {format %.2f $value}]]
        }
    } else {
        set narrowest [expr {min($narrowest, $width)}]
    }
}
verdict [expr {[llength $open] == 0}] "channels" [expr {[llength $open]
    ? "[llength $open] open channels under $min_channel um: [lrange $open 0 2]"
    : [format "open channels at least %.3f um, narrower ones closed" $narrowest]}]

# ----------------------------------------------------------------------------
# Scan and routing layers
# ----------------------------------------------------------------------------

set scan 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        incr plain
    }
}
verdict [expr {$scan > 0 && $plain == 0}] "scan flops" "$scan scan flops, $plain other flops"

set top_routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set top_routing [$layer getName]
    }
}
set settings [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
verdict [expr {$settings eq $routing_layers && $top_routing eq [lindex $routing_layers 1]}] "routing layers" \
    [format "MIN_ROUTING_LAYER %s, MAX_ROUTING_LAYER %s, top layer of the technology %s; target %s" \
        {*}$settings $top_routing [join $routing_layers " to "]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FAIL check_floorplan: $failures items failed"
    exit 1
}
puts "PASS check_floorplan: all items passed"
