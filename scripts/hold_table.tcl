# ============================================================================
# hold_table.tcl  Hold buffers by endpoint class and clock difference
# ============================================================================

proc fail {message} {
    puts "hold table: FAIL $message"
    exit 1
}

foreach name {ODB SPEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7_m7"}]
set sdc_file     [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/kirton_rce_func.sdc"}]
set corner       [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "FF"}]

# Endpoints held by less than this are listed, as in release 1.0's table
set slack_limit 40.0
set hold_prefixes {hold eco_hold eco1_hold}
set library_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

foreach path [list $::env(ODB) $::env(SPEF) $sdc_file] {
    if {![file exists $path]} {
        fail "no file $path"
    }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]
set vts {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [$master getName] 1
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
        dict set vts [dict get {R RVT L LVT SL SLVT} $suffix] 1
    }
}
source $platform_dir/liberty_suppressions.tcl
foreach vt [dict keys $vts] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain \
            $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $library_release $group]*]
        if {[llength $found] != 1} {
            fail "expected one $group $vt $corner library, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro [dict keys $macros] {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
# Port budgets count from the mean register clock arrival once the tree is
# built, so the parasitics come first
read_spef $::env(SPEF)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    fail "reading $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst hold path of each endpoint
# ----------------------------------------------------------------------------

proc is_hold_buffer {name} {
    foreach prefix $::hold_prefixes {
        if {[string match $prefix* $name]} {
            return 1
        }
    }
    return 0
}

proc endpoint_class {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        return sram_gate
    }
    return [dict get {D flop_d SI flop_si} [get_name $pin]]
}

# Early clock arrival at the register or macro that owns an endpoint, ps
proc clock_arrival {pin} {
    if {[$pin is_top_level_port]} {
        fail "[get_full_name $pin] is a port, which has no clock arrival"
    }
    foreach candidate [get_pins -of_objects [get_cells [get_full_name [$pin instance]]] -filter "direction == input"] {
        if {[get_name $candidate] in {CLK clk wclk rclk}} {
            return [get_property $candidate arrival_min_rise]
        }
    }
    return 0.0
}

proc difference_bin {ps} {
    foreach {edge label} {-5 below_-5 5 -5_to_5 15 5_to_15 25 15_to_25} {
        if {$ps < $edge} {
            return $label
        }
    }
    return 25_and_over
}

set bins {below_-5 -5_to_5 5_to_15 15_to_25 25_and_over}
set classes {flop_d flop_si sram_gate}
set port_buffers [dict create count 0]
set table [dict create]
set endpoints 0
set buffered 0
set on_paths [dict create]
# The paths are read first: a property query retimes and frees them
set found {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $slack_limit] {
    set pins [[$path_end path] pins]
    set buffers {}
    foreach pin $pins {
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            set name [get_full_name [$pin instance]]
            if {[is_hold_buffer $name]} {
                lappend buffers $name
            }
        }
    }
    # The path runs back from the endpoint through the launch register to
    # the clock port
    set launch ""
    foreach pin $pins {
        if {![$pin is_top_level_port] && [get_name $pin] in {CLK clk wclk rclk}} {
            set launch $pin
            break
        }
    }
    lappend found [list [$path_end pin] $launch $buffers]
}
foreach entry $found {
    lassign $entry end start buffers
    incr endpoints
    set class [endpoint_class $end]
    if {$class eq "port"} {
        dict incr port_buffers count [llength $buffers]
        foreach name $buffers {
            dict set on_paths $name 1
        }
        continue
    }
    set launched [expr {$start eq "" ? 0.0 : [get_property $start arrival_min_rise]}]
    set difference [expr {[clock_arrival $end] - $launched}]
    foreach name $buffers {
        dict set on_paths $name 1
    }
    if {[llength $buffers]} {
        incr buffered
    }
    dict incr table "$class [difference_bin $difference]" [llength $buffers]
}

set total 0
foreach inst [$block getInsts] {
    if {[is_hold_buffer [$inst getName]]} {
        incr total
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Hold buffers on the worst hold path of each endpoint held by less than $slack_limit ps"
lappend lines "$::env(ODB), $corner corner, [file tail $::env(SPEF)], [file tail $sdc_file]"
lappend lines ""
lappend lines [format "%-12s %10s %10s %10s %10s %12s %8s" endpoint {< -5} {-5..5} {5..15} {15..25} {25 and over} total]
set figures {}
foreach class $classes {
    set row {}
    set sum 0
    foreach bin $bins {
        set value [expr {[dict exists $table "$class $bin"] ? [dict get $table "$class $bin"] : 0}]
        lappend row $value
        incr sum $value
        lappend figures "hold_${class}_${bin}=$value"
    }
    lappend lines [format "%-12s %10d %10d %10d %10d %12d %8d" $class {*}$row $sum]
}
lappend lines [format "%-12s %10s %10s %10s %10s %12s %8d" output_port - - - - - [dict get $port_buffers count]]
lappend figures "hold_output_port=[dict get $port_buffers count]"
lappend lines ""
lappend lines "Columns: capture minus launch clock arrival at $corner, ps. An output port has no capture clock."
lappend lines [format "endpoints held by less than %.0f ps: %d, with a hold buffer on the path: %d" $slack_limit $endpoints $buffered]
lappend lines "hold buffers on those paths: [dict size $on_paths], in the block: $total"
lappend figures "hold_endpoints=$endpoints" "hold_buffered_endpoints=$buffered" \
    "hold_buffers_on_paths=[dict size $on_paths]" "hold_buffers=$total"
puts [join $lines \n]

set channel [open $::env(OUT) w]
puts $channel "# written by scripts/hold_table.tcl"
puts $channel [join $lines \n]
puts $channel ""
puts $channel [join $figures \n]
close $channel
if {$endpoints == 0} {
    fail "no endpoint found below $slack_limit ps, which a routed block of this size always has"
}
puts "hold table: PASS"
