# ============================================================================
# corners.tcl  Timing views and routed-block helpers after placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Views by corner
# ----------------------------------------------------------------------------

# Cells at SS and FF, in the releases that the platform names (the kit also
# holds a later SIMPLE RVT FF view). The SRAM macros have one typical view,
# read into both corners under the derates that the constraints give them.
set library_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc read_corner_views {} {
    source $::platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner tag_corner} {slow SS fast FF} {
        foreach tag [vt_tags] {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                set found [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${tag_corner}_nldm_[dict get $::library_release $group]*]
                if {[llength $found] != 1} {
                    fail "expected one $group ${tag}VT $tag_corner library, found [llength $found]"
                }
                read_liberty -corner $corner [lindex $found 0]
            }
        }
        foreach macro $::env(MACRO_NAMES) {
            read_liberty -corner $corner $::platform_dir/lib/NLDM/$macro.lib
        }
    }
}

proc load_stage_corners {database} {
    read_db $::run_dir/$database
    read_corner_views
    read_constraints
    source $::platform_dir/setRC.tcl
    foreach {layer resistance capacitance} $::env(FLOW_LAYER_RC) {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_dont_use $::env(FLOW_DONT_USE)
}

# The constraints again, with clock arrivals taken from the built tree
proc read_constraints_propagated {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Free ports
# ----------------------------------------------------------------------------

# The SDC holds scan_en by case analysis. Repair sees the shift paths only
# while it is free, so it is freed for repair and held again for reports.
proc free_ports {} {
    set held {}
    foreach port $::env(FLOW_FREE_PORTS) {
        set value [sta::pin_case_logic_value [sta::find_pin $port]]
        if {$value in {0 1}} {
            lappend held $port $value
            unset_case_analysis [get_ports $port]
        }
    }
    return $held
}

proc hold_ports {held} {
    foreach {port value} $held {
        set_case_analysis $value [get_ports $port]
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst setup and hold slack by corner, in ps, to the stage's report
proc worst_slack {corner side} {
    set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no $side path at the $corner corner"
    }
    return [get_property [lindex $paths 0] slack]
}

proc report_slack_by_corner {channel} {
    foreach corner {slow fast} {
        puts $channel [format "  %-6s setup WNS %9.1f ps   hold WNS %9.1f ps" \
            $corner [worst_slack $corner max] [worst_slack $corner min]]
    }
    puts $channel [format "  setup TNS, all corners %12.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    puts $channel [format "  hold TNS, all corners  %12.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
}

# ----------------------------------------------------------------------------
# Wires the router cannot read back
# ----------------------------------------------------------------------------

# The detailed router splits its wires at the edges of its routing windows,
# which lie on gcell lines. Where such a split point falls on a cell pin's
# shape on a routing layer (the M2 bar of the SDFH flops' SE, SI and D
# pins), a later run counts the pin in the window on the far side of the
# line, finds none of its access points there and stops with DRT-1231,
# whether or not the ECO touched the net. Those nets lose their wires and
# are routed again on their own guides.
proc block_point {inst x y} {
    lassign [$inst getLocation] origin_x origin_y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0   { return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
        MX   { return [list [expr {$origin_x + $x}] [expr {$origin_y + $height - $y}]] }
        MY   { return [list [expr {$origin_x + $width - $x}] [expr {$origin_y + $y}]] }
        R180 { return [list [expr {$origin_x + $width - $x}] [expr {$origin_y + $height - $y}]] }
    }
    fail "[$inst getName] has the unexpected orientation [$inst getOrient]"
}

proc routing_pin_shapes {net first_level} {
    set shapes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] < $first_level} {
                    continue
                }
                lassign [block_point $inst [$box xMin] [$box yMin]] x0 y0
                lassign [block_point $inst [$box xMax] [$box yMax]] x1 y1
                lappend shapes [list [$layer getName] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $shapes
}

proc nets_split_on_pins {} {
    set block [ord::get_db_block]
    set lines [dict create]
    foreach line [[$block getGCellGrid] getGridX] {
        dict set lines x$line 1
    }
    foreach line [[$block getGCellGrid] getGridY] {
        dict set lines y$line 1
    }
    set first_level [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]

    set found [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set shapes [routing_pin_shapes $net $first_level]
        if {![llength $shapes]} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
            if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
                continue
            }
            lassign [$decoder getPoint] x y
            if {![dict exists $lines x$x] && ![dict exists $lines y$y]} {
                continue
            }
            set layer [[$decoder getLayer] getName]
            foreach shape $shapes {
                lassign $shape shape_layer x0 y0 x1 y1 pin
                if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    dict set found [$net getName] "$pin at ([microns $x], [microns $y])"
                }
            }
        }
    }
    return $found
}
