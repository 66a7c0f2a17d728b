# ============================================================================
# cone_netlist.tcl  ECO cone netlist as a list of cells and nets
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

read_physical_views
read_verilog $::env(CONE_V)
link_design eco1_cone

set block [ord::get_db_block]
set out [open $::env(CONE_LIST) w]

foreach inst [$block getInsts] {
    puts $out [list cell [$inst getName] [[$inst getMaster] getName]]
}

# Each net with its port bits and its cell pins, supplies aside
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set ports [lmap bterm [$net getBTerms] {list [$bterm getName] [$bterm getIoType]}]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]]
    }
    puts $out [list net [$net getName] $ports $pins]
}
close $out

puts "cone: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
