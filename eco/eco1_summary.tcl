# ============================================================================
# eco1_summary.tcl  Cells of the coalescing ECO by type
# ============================================================================

read_db $::env(SUMMARY_DB)
set block [ord::get_db_block]

set groups {
    "cone logic"             {eco1_*}
    "registers and gates"    {u_ahb_slave.u_irq_coalesce.*}
    "filler cells"           {ECO1_FILL_*}
}
set counts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set group ""
    if {[string match eco1_hold* $name]} {
        set group "hold buffers"
    } else {
        foreach {label pattern} $groups {
            if {[string match $pattern $name]} {
                set group $label
                break
            }
        }
    }
    if {$group ne ""} {
        dict incr counts "$group\t[[$inst getMaster] getName]"
    }
}

puts "# written by eco/eco1_summary.tcl from $::env(SUMMARY_DB)"
foreach key [lsort [dict keys $counts]] {
    lassign [split $key \t] group master
    puts [format "%-22s %-26s %5d" $group $master [dict get $counts $key]]
}
