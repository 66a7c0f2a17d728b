# ============================================================================
# floorplan.tcl  Die, keep-out, macros, pins and taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_physical_views
read_timing_views
read_verilog $run_dir/1_synth.v
link_design kirton_rce
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Die from area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double([$tech getDbUnitsPerMicron])}]
set row_height [expr {[$site getHeight] / double([$tech getDbUnitsPerMicron])}]
set margin     $::env(CORE_MARGIN)

if {$::env(DIE_WIDTH) ne "" && $::env(DIE_HEIGHT) ne ""} {
    set die_width  $::env(DIE_WIDTH)
    set die_height $::env(DIE_HEIGHT)
    set origin     "fixed by DIE_WIDTH and DIE_HEIGHT"
} else {
    # The outline has the aspect ratio, the core inside it the area:
    # (w + 2m) = r (h + 2m) and w h = A give r h^2 + 2m (r - 1) h - A = 0.
    set core_area   [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
    set ratio       $::env(FLOORPLAN_ASPECT)
    set linear      [expr {2 * $margin * ($ratio - 1)}]
    set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $ratio * $core_area)) / (2 * $ratio)}]
    set core_width  [expr {$core_area / $core_height}]
    # Whole sites across and an even number of rows, so that the top row
    # ends on a VSS rail like the bottom one.
    set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
    set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
    set die_width   [expr {$core_width + 2 * $margin}]
    set die_height  [expr {$core_height + 2 * $margin}]
    set origin      "from area"
}

set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "die: %.3f x %.3f um (%s), core %.3f x %.3f um" $die_width $die_height $origin $core_width $core_height]
puts [format "die: cells %.1f um2, macros %.1f um2, utilization %.3f, aspect %.3f" \
    $cell_area $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {$die_width / $die_height}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site      asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl

set core [box_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set step_x [$site getWidth]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keepout [keepout_box]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$keepout
    }
}
puts [format "keep-out: %.3f %.3f %.3f %.3f um" {*}[lmap value $keepout {microns $value}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc snap_x_down {x} {
    global core_x0 step_x
    return [expr {$core_x0 + (($x - $core_x0) / $step_x) * $step_x}]
}

# Pins on M4 tracks: the origin moves down until the first signal pin of
# the master sits on a track of its layer.
proc snap_y_down {master y} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            break
        }
    }
    set layer  [$shape getTechLayer]
    set offset [expr {([$shape yMin] + [$shape yMax]) / 2}]
    lassign [[[ord::get_db_block] findTrackGrid $layer] getGridPatternY 0] track_origin count track_step
    set track [expr {($y + $offset - $track_origin) / $track_step}]
    return [expr {$track_origin + $track * $track_step - $offset}]
}

proc put_macro {name x y orientation} {
    place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orientation -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    puts [format "macro: %-44s %-3s %9.3f %9.3f %9.3f %9.3f" $name $orientation {*}[lmap value [box_of $inst] {microns $value}]]
}

proc master_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list $master [$master getWidth] [$master getHeight]]
}

# Frame buffer: bank 0 in the west column facing east, bank 1 flush with
# the east edge facing west, both from the north edge down. Stacked macros
# stand MACRO_STACK_GAP apart, since a pin next to the corner of abutting
# macros left the router an M4 spacing error against the neighbour.
set buffers [macros_of fakeregfile_64x64]
if {[llength $buffers] != 8} {
    fail "expected 8 fakeregfile_64x64, found [llength $buffers]"
}
lassign [master_size [lindex $buffers 0]] master width height
set east_x [snap_x_down [expr {$core_x1 - $width}]]
set west_x [snap_x_down [expr {$east_x - [um $::env(BUFFER_CHANNEL)] - $width}]]
foreach bank {0 1} x [list $west_x $east_x] orientation {MY R0} {
    set top $core_y1
    foreach name [lrange $buffers [expr {4 * $bank}] [expr {4 * $bank + 3}]] {
        set y [snap_y_down $master [expr {$top - $height}]]
        put_macro $name $x $y $orientation
        set top [expr {$y - [um $::env(MACRO_STACK_GAP)]}]
    }
}

# Back-pointer cache: ways 0 and 1 | channel | tag | ways 2 and 3 | channel,
# flush with the north edge and ending one channel short of the keep-out.
set ways [macros_of fakeram_256x64]
set tags [macros_of fakeram_256x128]
if {[llength $ways] != 4 || [llength $tags] != 1} {
    fail "expected 4 fakeram_256x64 and 1 fakeram_256x128, found [llength $ways] and [llength $tags]"
}
set channel [um $::env(CACHE_CHANNEL)]
lassign [master_size [lindex $ways 0]] way_master way_width way_height
lassign [master_size [lindex $tags 0]] tag_master tag_width tag_height
set high_x [snap_x_down [expr {$keepout_x0 - $channel - $way_width}]]
set tag_x  [snap_x_down [expr {$high_x - $tag_width}]]
set low_x  [snap_x_down [expr {$tag_x - $channel - $way_width}]]

foreach pair [list [lrange $ways 0 1] [lrange $ways 2 3]] x [list $low_x $high_x] {
    set top $core_y1
    foreach name $pair {
        set y [snap_y_down $way_master [expr {$top - $way_height}]]
        put_macro $name $x $y MY
        set top [expr {$y - [um $::env(MACRO_STACK_GAP)]}]
    }
}
put_macro [lindex $tags 0] $tag_x [snap_y_down $tag_master [expr {$core_y1 - $tag_height}]] R0

check_macro_legality

# ----------------------------------------------------------------------------
# Narrow channels
# ----------------------------------------------------------------------------

# A row in a channel under MIN_CHANNEL gets no tap, so such channels between
# macros, the keep-out and the core edges are closed by placement blockages.
set min_channel [um $::env(MIN_CHANNEL)]
set obstacles [concat [list $keepout] [lmap inst [block_macros] {box_of $inst}]]
set closed {}
foreach a $obstacles {
    lassign $a ax0 ay0 ax1 ay1
    set gaps [list \
        [list [expr {$ay0 - $core_y0}] $ax0 $core_y0 $ax1 $ay0] \
        [list [expr {$core_y1 - $ay1}] $ax0 $ay1 $ax1 $core_y1] \
        [list [expr {$ax0 - $core_x0}] $core_x0 $ay0 $ax0 $ay1] \
        [list [expr {$core_x1 - $ax1}] $ax1 $ay0 $core_x1 $ay1]]
    foreach gap $gaps {
        set strip [lrange $gap 1 end]
        foreach b $obstacles {
            if {$b ne $a && [overlaps $strip $b]} {
                set strip {}
            }
        }
        if {[llength $strip] && [lindex $gap 0] > 0 && [lindex $gap 0] < $min_channel} {
            lappend closed $strip
        }
    }
    foreach b $obstacles {
        lassign $b bx0 by0 bx1 by1
        if {$bx0 >= $ax1 && $bx0 - $ax1 < $min_channel && min($ay1, $by1) > max($ay0, $by0)} {
            lappend closed [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        }
        if {$by0 >= $ay1 && $by0 - $ay1 < $min_channel && min($ax1, $bx1) > max($ax0, $bx0)} {
            lappend closed [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        }
    }
}
foreach gap $closed {
    lassign $gap gx0 gy0 gx1 gy1
    if {$gx1 > $gx0 && $gy1 > $gy0} {
        odb::dbBlockage_create $block {*}$gap
        puts [format "closed channel: %.3f %.3f %.3f %.3f um" {*}[lmap value $gap {microns $value}]]
    }
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for all constant inputs (the
# register files' write masks among them). Repair skips constant nets, so
# every load gets a tie cell of its own, placed later beside it.
foreach {cell port} [list TIELOx1_ASAP7_75t_[lindex [vt_tags] 0] L TIEHIx1_ASAP7_75t_[lindex [vt_tags] 0] H] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# tapcell cuts rows around macros only, so rows under the keep-out (with the
# macros' halo, which leaves room for its ring) and the closed channels are
# cut here first.
proc cut_rows {box} {
    set block [ord::get_db_block]
    lassign $box x0 y0 x1 y1
    foreach row [$block getRows] {
        if {![overlaps [box_of $row] $box]} {
            continue
        }
        set site      [$row getSite]
        set width     [$site getWidth]
        set name      [$row getName]
        set orient    [$row getOrient]
        set row_x1    [[$row getBBox] xMax]
        lassign [$row getOrigin] origin_x origin_y
        set left_sites  [expr {($x0 - $origin_x) / $width}]
        set right_x     [expr {$origin_x + (($x1 - $origin_x + $width - 1) / $width) * $width}]
        set right_sites [expr {($row_x1 - $right_x) / $width}]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $left_sites $width
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $right_x $origin_y $orient HORIZONTAL $right_sites $width
        }
    }
}

set halo [um $::env(MACRO_HALO)]
cut_rows [list [expr {$keepout_x0 - $halo}] [expr {$keepout_y0 - $halo}] \
               [expr {$keepout_x1 + $halo}] [expr {$keepout_y1 + $halo}]]
foreach box $closed {
    cut_rows $box
}

set tap_cell TAPCELL_ASAP7_75t_[lindex [vt_tags] 0]
tapcell \
    -distance        $::env(TAP_DISTANCE) \
    -tapcell_master  $tap_cell \
    -endcap_master   $tap_cell \
    -halo_width_x    $::env(MACRO_HALO) \
    -halo_width_y    $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach bterm [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
                expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
            if {$bterm ni $found} {
                lappend found $bterm
            }
        }
    }
    return $found
}

# Slots on the tracks of each layer along one edge, every second track,
# and none where a macro near that edge blocks the layer.
proc edge_slots {edge layers from to} {
    global block tech core_x0 core_y0 core_x1 core_y1 min_channel
    set slots {}
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set grid  [$block findTrackGrid $layer]
        if {$edge in {west east}} {
            lassign [$grid getGridPatternY 0] origin count step
        } else {
            lassign [$grid getGridPatternX 0] origin count step
        }
        set shadows {}
        foreach inst [block_macros] {
            lassign [box_of $inst] x0 y0 x1 y1
            set near [dict get [dict create \
                west  [expr {$x0 - $core_x0 < $min_channel}] \
                east  [expr {$core_x1 - $x1 < $min_channel}] \
                south [expr {$y0 - $core_y0 < $min_channel}]] $edge]
            set blocks 0
            foreach obstruction [[$inst getMaster] getObstructions] {
                if {[$obstruction getTechLayer] eq $layer} {
                    set blocks 1
                }
            }
            if {$near && $blocks} {
                lappend shadows [expr {$edge eq "south" ? [list $x0 $x1] : [list $y0 $y1]}]
            }
        }
        for {set position [expr {$origin + (($from - $origin + $step - 1) / $step) * $step}]} \
                {$position <= $to} {incr position [expr {2 * $step}]} {
            set clear 1
            foreach shadow $shadows {
                lassign $shadow low high
                if {$position > $low - $step && $position < $high + $step} {
                    set clear 0
                }
            }
            if {$clear} {
                lappend slots [list $position $layer_name]
            }
        }
    }
    return [lsort -integer -index 0 $slots]
}

# Pins in list order from the low end of the span, spread evenly over the
# free slots.
proc place_edge_pins {pins edge layers from to} {
    global block tech
    set die [box_of [$block getDieArea]]
    set slots [edge_slots $edge $layers [um $from] [um $to]]
    set count [llength $pins]
    if {$count > [llength $slots]} {
        fail "$count pins for the $edge edge between $from and $to um, but [llength $slots] free tracks"
    }
    set index 0
    foreach pin $pins {
        set slot [lindex $slots [expr {$count == 1 ? 0 : round($index * ([llength $slots] - 1) / double($count - 1))}]]
        lassign $slot position layer_name
        set layer  [$tech findLayer $layer_name]
        set width  [microns [$layer getWidth]]
        set depth  [expr {max(0.2, [$layer getArea] / $width)}]
        set along  [microns $position]
        switch $edge {
            west  { set location [list [expr {[microns [lindex $die 0]] + $depth / 2}] $along]; set size [list $depth $width] }
            east  { set location [list [expr {[microns [lindex $die 2]] - $depth / 2}] $along]; set size [list $depth $width] }
            south { set location [list $along [expr {[microns [lindex $die 1]] + $depth / 2}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "pins: %4d on the %s edge, %.2f to %.2f um, on %s" $count $edge $from $to [join $layers " and "]]
}

set die_top [microns [lindex [box_of [$block getDieArea]] 3]]
lassign $::env(LOOKUP_PIN_BAND) lookup_low lookup_high

place_edge_pins [ports_matching {lk_req_* lk_rsp_*}] west {M4 M6} $lookup_low $lookup_high
place_edge_pins [ports_matching {rt_req_* rt_rsp_*}] west {M4 M6} [expr {$lookup_high + 1}] [microns $core_y1]

# Memory port: each 72-bit word of read data beside the same word of write
# data, the control and address pins below them.
set memory [ports_matching {mem_wr_rsp_* mem_rd_req_* mem_wr_valid mem_wr_ready mem_wr_last mem_wr_line* mem_wr_tag*
                            mem_rd_rsp_valid mem_rd_rsp_ready mem_rd_rsp_tag* mem_rd_rsp_last}]
for {set word 0} {$word < 4} {incr word} {
    for {set bit [expr {72 * $word}]} {$bit < 72 * ($word + 1)} {incr bit} {
        lappend memory "mem_rd_rsp_data\[$bit\]" "mem_wr_data\[$bit\]"
    }
}
set unplaced [lmap name [ports_matching mem_*] {expr {$name in $memory ? [continue] : $name}}]
if {[llength $unplaced]} {
    fail "memory port pins without a place: $unplaced"
}
place_edge_pins $memory east {M4 M6} [microns $core_y0] [microns $core_y1]

# Each scan chain covers a vertical stripe of the core, so each pair of
# scan pins sits under the stripes' place along the edge, with the other
# south pins shared out between the pairs. A chain head 100 um from its
# pin left a long edge wire that the estimates before routing overstate
# three times, and its hold repair fell short. The clk_fabric pair goes
# below the fabric logic, in the middle.
set others [ports_matching {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
                            clk_fabric rst_fabric_n ahb_hrdata* ahb_hreadyout ahb_hresp irq
                            clk_core rst_core_n scan_en}]
set pairs [llength [ports_matching scan_in*]]
set fabric_pair [expr {$pairs - 1}]
set order {}
for {set index 0} {$index < $fabric_pair} {incr index} {
    if {$index == $pairs / 2 - 1} {
        lappend order $fabric_pair
    }
    lappend order $index
}
set south {}
set slot 0
foreach index $order {
    set share [lrange $others [expr {$slot * [llength $others] / $pairs}] [expr {($slot + 1) * [llength $others] / $pairs - 1}]]
    lappend south "scan_in\[$index\]" {*}$share "scan_out\[$index\]"
    incr slot
}
lassign $::env(SOUTH_PIN_SPAN) south_low south_high
set die_width_um [microns [lindex [box_of [$block getDieArea]] 2]]
place_edge_pins $south south {M5 M7} [expr {$south_low * $die_width_um}] [expr {$south_high * $die_width_um}]

# Each clock pin then moves to the free south slot on M5 nearest the point
# under its sinks' centre (CLOCK_PIN_X, in um from the die's west edge), so
# that the root buffer stands at the pin and the trunk starts there. The
# slot that it leaves stays empty, so no other pin moves.
proc south_pin_positions {except} {
    set taken {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] eq $except} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[$shape yMin] == [lindex [box_of [[ord::get_db_block] getDieArea]] 1]} {
                    lappend taken [expr {([$shape xMin] + [$shape xMax]) / 2}]
                }
            }
        }
    }
    return $taken
}

dict for {clock target} $::env(CLOCK_PIN_X) {
    if {[[$block findBTerm $clock] getName] ne $clock} {
        fail "no clock port $clock"
    }
    set layer [$tech findLayer M5]
    set step [lindex [[$block findTrackGrid $layer] getGridPatternX 0] 2]
    set taken [south_pin_positions $clock]
    set best ""
    foreach slot [edge_slots south M5 [um [expr {$target - 20}]] [um [expr {$target + 20}]]] {
        set position [lindex $slot 0]
        set clear 1
        foreach other $taken {
            if {abs($other - $position) < 2 * $step} {
                set clear 0
            }
        }
        if {$clear && ($best eq "" || abs($position - [um $target]) < abs($best - [um $target]))} {
            set best $position
        }
    }
    if {$best eq ""} {
        fail "no free south slot on M5 within 20 um of $target um for $clock"
    }
    set width [microns [$layer getWidth]]
    set depth [expr {max(0.2, [$layer getArea] / $width)}]
    place_pin -pin_name $clock -layer M5 -location [list [microns $best] [expr {[microns [lindex [box_of [$block getDieArea]] 1]] + $depth / 2}]] \
        -pin_size [list $width $depth] -force_to_die_boundary
    puts [format "pins: %s at %.3f um on the south edge, target %.1f um" $clock [microns $best] $target]
}

set unplaced [lmap bterm [$block getBTerms] {
    expr {[[$bterm getNet] getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE" ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced]} {
    fail "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supply_connections

save_stage 2_floorplan.odb
