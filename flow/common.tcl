# ============================================================================
# common.tcl  Views, constraints and checks shared by the stages
# ============================================================================

set run_dir      $::env(RUN_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir   $run_dir/reports
file mkdir $report_dir

# The database as it stood is kept for a look at what failed
proc fail {message} {
    if {[ord::get_db_block] ne "NULL"} {
        write_db $::run_dir/failed.odb
    }
    utl::error FLW 100 $message
}

proc um {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc vt_tags {} {
    return [lmap vt $::env(ASAP7_USE_VT) {string map {VT ""} $vt}]
}

proc read_physical_views {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag [vt_tags] {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $::env(MACRO_NAMES) {
        read_lef $::platform_dir/lef/$macro.lef
    }
}

# Slow corner only: cells at SS, macros by their typical view under the
# derate that the constraints give them.
proc read_timing_views {} {
    source $::platform_dir/liberty_suppressions.tcl
    foreach tag [vt_tags] {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*]
            if {[llength $found] != 1} {
                fail "expected one $group ${tag}VT SS library, found [llength $found]"
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach macro $::env(MACRO_NAMES) {
        read_liberty $::platform_dir/lib/NLDM/$macro.lib
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any warning while the SDC is read (an object that matches nothing, an
# option that is ignored) stops the stage.
proc read_constraints {} {
    # tee splits its command as a list and substitutes nothing in it
    tee -quiet -variable messages [list read_sdc $::env(FLOW_SDC)]
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
    if {[llength $warnings]} {
        puts [join $warnings \n]
        fail "[llength $warnings] messages while reading $::env(FLOW_SDC)"
    }
    if {$::env(MACRO_DERATE_TCL) ne ""} {
        source $::env(MACRO_DERATE_TCL)
    }
}

# The extractor takes cut resistance from the technology LEF, which has
# none for ASAP7, so the platform's via figures are set first, as in the
# estimates before routing.
proc extract_routed {} {
    set tech [ord::get_db_tech]
    set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [exec cat $::platform_dir/setRC.tcl]]
    if {[llength $cuts] != 18} {
        fail "expected six via resistances in setRC.tcl, found [expr {[llength $cuts] / 3}]"
    }
    foreach {- layer ohms} $cuts {
        [$tech findLayer $layer] setResistance [expr {$ohms * 1000.0}]
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}

proc load_stage {database} {
    read_db $::run_dir/$database
    read_timing_views
    read_constraints
    source $::platform_dir/setRC.tcl
    set_dont_use $::env(FLOW_DONT_USE)
}

proc save_stage {database} {
    write_db $::run_dir/$database
    puts "saved $::run_dir/$database"
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc block_macros {} {
    return [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
    }]
}

# Instances and rows give a box, the die and core areas a rectangle
# The clock port at the root of a clock pin's tree, through buffers and
# clock gates; empty for a pin that no port drives
proc clock_root_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set net "NULL"
        foreach other [$driver getITerms] {
            if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
                set net [$other getNet]
            }
        }
    }
    return ""
}

proc box_of {object} {
    if {[catch {$object getBBox} box]} {
        set box $object
    }
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The keep-out follows from the die and the settings, on the site grid
proc keepout_box {} {
    set core [[ord::get_db_block] getCoreArea]
    set die  [[ord::get_db_block] getDieArea]
    set size [um $::env(KEEPOUT_SIZE)]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set center_x [expr {[$die xMin] + $::env(KEEPOUT_X_FRACTION) * [$die dx]}]
    set center_y [expr {[$die yMin] + $::env(KEEPOUT_Y_FRACTION) * [$die dy]}]
    set x0 [expr {[$core xMin] + round(($center_x - $size / 2.0 - [$core xMin]) / $step_x) * $step_x}]
    set y0 [expr {[$core yMin] + round(($center_y - $size / 2.0 - [$core yMin]) / $step_y) * $step_y}]
    return [list $x0 $y0 [expr {$x0 + $size}] [expr {$y0 + $size}]]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Legal: fixed, inside the core, clear of the keep-out and of each other,
# on the site grid across and with the first signal pin on a track.
proc check_macro_legality {} {
    set block [ord::get_db_block]
    set core [box_of [$block getCoreArea]]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set site [[lindex [$block getRows] 0] getSite]
    set keepout [keepout_box]
    set macros [block_macros]
    set problems {}
    foreach inst $macros {
        set name [$inst getName]
        set box [box_of $inst]
        lassign $box x0 y0 x1 y1
        lassign $core cx0 cy0 cx1 cy1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
            lappend problems "$name lies outside the core"
        }
        lassign [$inst getLocation] lx ly
        if {$lx % $grid || $ly % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
        if {($x0 - $cx0) % [$site getWidth]} {
            lappend problems "$name is off the site grid"
        }
        if {![pin_on_track $inst]} {
            lappend problems "$name has its pins off the tracks"
        }
        if {[overlaps $box $keepout]} {
            lappend problems "$name overlaps the keep-out"
        }
        foreach other $macros {
            if {$other ne $inst && [$other getName] > $name && [overlaps $box [box_of $other]]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $problems]} {
        puts [join $problems \n]
        fail "[llength $problems] macro placement problems"
    }
    puts "macros: [llength $macros] placed legally"
}

proc pin_on_track {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            break
        }
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        return [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step == 0}]
    }
    lassign [$grid getGridPatternX 0] origin count step
    return [expr {(([$box xMin] + [$box xMax]) / 2 - $origin) % $step == 0}]
}

proc check_supply_connections {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne $type} {
                    lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {[llength $open]} {
        puts [join [lrange $open 0 19] \n]
        fail "[llength $open] supply pins not on a supply net of their kind"
    }
    puts "supply pins: all on supply nets"
}

proc check_constrained {} {
    tee -quiet -variable messages \
        [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
    if {[string trim $messages] ne ""} {
        puts $messages
        fail "check_setup is not clean"
    }
    puts "constraints: check_setup clean"
}
