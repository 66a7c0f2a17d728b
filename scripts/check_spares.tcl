# ============================================================================
# check_spares.tcl  Spare groups: reach, contents, ties and clocks
# ============================================================================

source [file join [file dirname [info script]] ../flow/common.tcl]

set spare_kinds {nand 2 nor 2 inv 2 and 1 or 1 aoi 1 oai 1 xor 1 buf 1 flop 2 tielo 1 tiehi 1}
set spare_cells {nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R inv INVx1_ASAP7_75t_R and AND2x2_ASAP7_75t_R
                 or OR2x2_ASAP7_75t_R aoi AOI21x1_ASAP7_75t_R oai OAI21x1_ASAP7_75t_R xor XOR2x1_ASAP7_75t_R
                 tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R}

proc centre {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc signal_iterms {inst io_type} {
    return [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq $io_type ? $iterm : [continue]}
    }]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc net_loads {net} {
    return [expr {[llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? [continue] : $iterm}}]]
                  + [llength [$net getBTerms]]}]
}

# ----------------------------------------------------------------------------
# Groups and their cells
# ----------------------------------------------------------------------------

# Group number to a dict of kind to instances
proc spare_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_([0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> group kind]} {
            dict update groups $group members {
                dict lappend members $kind $inst
            }
        }
    }
    return [dict create {*}[lsort -integer -stride 2 -index 0 $groups]]
}

proc group_centre {members} {
    set points [lmap inst [concat {*}[dict values $members]] {centre $inst}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# A clock pin's net is followed up through buffers, inverters, clock gates
# and the macro clock taps to a port. Anything else ends the trace.
set clock_roots [dict create]

proc clock_root {net} {
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::clock_roots $name]} {
            set root [dict get $::clock_roots $name]
            break
        }
        lappend seen $name
        set root ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$root ne "" || $driver eq "" || [llength $seen] > 64} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match $::env(CLOCK_TAP_CELL) $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [llength [signal_iterms $driver INPUT]] == 1} {
            set net [[lindex [signal_iterms $driver INPUT] 0] getNet]
        } else {
            break
        }
    }
    foreach name $seen {
        dict set ::clock_roots $name $root
    }
    return $root
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each returns its problems and a line of figures
proc check_cover {groups reach} {
    set centres [lmap {group members} $groups {group_centre $members}]
    set worst 0
    set worst_cell ""
    set count 0
    set far 0
    set problems {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
                || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [centre $inst] x y
        set nearest ""
        foreach point $centres {
            lassign $point px py
            set gap [expr {abs($px - $x) + abs($py - $y)}]
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
            }
        }
        if {$nearest eq ""} {
            lappend problems "no spare groups"
            break
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
        if {$nearest > $reach} {
            incr far
            if {$far <= 10} {
                lappend problems [format "%s lies %.1f um from the nearest group" [$inst getName] [microns $nearest]]
            }
        }
        incr count
    }
    if {$far > 10} {
        lappend problems "and [expr {$far - 10}] more logic cells beyond [microns $reach] um"
    }
    return [list $problems [format "%d logic cells, worst %.1f um (%s), limit %.1f um" \
        $count [microns $worst] $worst_cell [microns $reach]]]
}

proc check_places {groups} {
    set keepout [keepout_box]
    set macros [lmap inst [block_macros] {list [$inst getName] [box_of $inst]}]
    set problems {}
    set count 0
    dict for {group members} $groups {
        foreach inst [concat {*}[dict values $members]] {
            incr count
            set box [box_of $inst]
            if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
                lappend problems "[$inst getName] is [$inst getPlacementStatus]"
            }
            if {[overlaps $box $keepout]} {
                lappend problems "[$inst getName] lies in the keep-out"
            }
            foreach macro $macros {
                if {[overlaps $box [lindex $macro 1]]} {
                    lappend problems "[$inst getName] lies in [lindex $macro 0]"
                }
            }
        }
    }
    return [list $problems "$count spare cells clear of the keep-out and [llength $macros] macros"]
}

proc check_contents {groups} {
    set problems {}
    set flop_masters {}
    dict for {group members} $groups {
        foreach {kind least} $::spare_kinds {
            set insts [expr {[dict exists $members $kind] ? [dict get $members $kind] : {}}]
            set fitting [lmap inst $insts {
                set master [[$inst getMaster] getName]
                if {$kind eq "buf"} {
                    set fits [expr {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_R$} $master -> drive] && $drive >= 4}]
                } elseif {$kind eq "flop"} {
                    set fits [string match SDFH* $master]
                    lappend flop_masters $master
                } else {
                    set fits [expr {$master eq [dict get $::spare_cells $kind]}]
                }
                expr {$fits ? $inst : [continue]}
            }]
            if {[llength $fitting] < $least} {
                lappend problems "group $group has [llength $fitting] $kind cells of the right master, needs $least"
            }
        }
    }
    return [list $problems "[dict size $groups] groups, flops [lsort -unique $flop_masters]"]
}

proc check_dont_touch {groups} {
    set problems {}
    set gates 0
    dict for {group members} $groups {
        dict for {kind insts} $members {
            foreach inst $insts {
                if {$kind eq "flop"} {
                    if {[$inst isDoNotTouch]} {
                        lappend problems "[$inst getName] is dont_touch, which stops the tree builder"
                    }
                    continue
                }
                incr gates
                if {![$inst isDoNotTouch]} {
                    lappend problems "[$inst getName] is not dont_touch"
                }
                if {[string match tie* $kind]} {
                    foreach iterm [signal_iterms $inst OUTPUT] {
                        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
                            lappend problems "tie net [[$iterm getNet] getName] is not dont_touch"
                        }
                    }
                }
            }
        }
    }
    return [list $problems "$gates gates and ties dont_touch, flops free"]
}

# Every input but a flop's clock on a tie of the group, each tie within
# TIE_FANOUT, no load outside the group
proc check_ties {groups} {
    set problems {}
    set pins 0
    dict for {group members} $groups {
        dict for {kind insts} $members {
            foreach inst $insts {
                if {[string match tie* $kind]} {
                    foreach iterm [signal_iterms $inst OUTPUT] {
                        set net [$iterm getNet]
                        if {$net eq "NULL"} {
                            continue
                        }
                        if {[net_loads $net] > $::env(TIE_FANOUT)} {
                            lappend problems "[$inst getName] drives [net_loads $net] pins, over $::env(TIE_FANOUT)"
                        }
                        foreach load [$net getITerms] {
                            if {![string match spare_${group}_* [[$load getInst] getName]]} {
                                lappend problems "[$inst getName] drives [[$load getInst] getName]"
                            }
                        }
                    }
                    continue
                }
                foreach iterm [signal_iterms $inst INPUT] {
                    if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
                        continue
                    }
                    incr pins
                    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                    set net [$iterm getNet]
                    if {$net eq "NULL"} {
                        lappend problems "$pin is open"
                        continue
                    }
                    set driver [net_driver $net]
                    if {$driver eq "" || ![regexp "^spare_${group}_tie(lo|hi)\[0-9\]+\$" [$driver getName]]} {
                        lappend problems "$pin is on [$net getName], not on a tie of group $group"
                    }
                }
            }
        }
    }
    return [list $problems "$pins inputs on their groups' ties"]
}

proc check_outputs {groups} {
    set problems {}
    set pins 0
    dict for {group members} $groups {
        dict for {kind insts} $members {
            if {[string match tie* $kind]} {
                continue
            }
            foreach inst $insts {
                foreach iterm [signal_iterms $inst OUTPUT] {
                    incr pins
                    if {[$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]]} {
                        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
                    }
                }
            }
        }
    }
    return [list $problems "$pins outputs free"]
}

# A spare flop whose scan input comes from anywhere but its tie, or whose
# output reaches a scan input, is in a chain.
proc check_scan {groups} {
    set problems {}
    set flops 0
    dict for {group members} $groups {
        foreach inst [expr {[dict exists $members flop] ? [dict get $members flop] : {}}] {
            incr flops
            set net [[$inst findITerm SI] getNet]
            set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
            if {$driver ne "" && ![string match TIE* [[$driver getMaster] getName]]} {
                lappend problems "[$inst getName] takes SI from [$driver getName]"
            }
            set net [[$inst findITerm QN] getNet]
            if {$net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {[[$load getMTerm] getName] eq "SI"} {
                        lappend problems "[$inst getName] drives the scan input of [[$load getInst] getName]"
                    }
                }
            }
        }
    }
    return [list $problems "$flops spare flops in no scan chain"]
}

# Each spare flop's clock reaches clk_core or clk_fabric, and that domain
# has a register within reach of the group, if any register is.
proc check_clocks {groups reach} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend registers [list [clock_root [[$inst findITerm CLK] getNet]] {*}[centre $inst]]
        }
    }
    set problems {}
    set domains [dict create clk_core 0 clk_fabric 0]
    dict for {group members} $groups {
        lassign [group_centre $members] gx gy
        set near [dict create]
        foreach register $registers {
            lassign $register root x y
            if {abs($x - $gx) + abs($y - $gy) <= $reach} {
                dict incr near $root
            }
        }
        foreach inst [expr {[dict exists $members flop] ? [dict get $members flop] : {}}] {
            set root [clock_root [[$inst findITerm CLK] getNet]]
            if {$root ni {clk_core clk_fabric}} {
                lappend problems "[$inst getName]/CLK is on no tree of clk_core or clk_fabric"
                continue
            }
            dict incr domains $root
            if {[dict size $near] && ![dict exists $near $root]} {
                lappend problems "[$inst getName] is on $root, but the registers around group $group are on [dict keys $near]"
            }
        }
    }
    return [list $problems [format "spare flops on clk_core %d, clk_fabric %d" \
        [dict get $domains clk_core] [dict get $domains clk_fabric]]]
}

# Item name, problems and figures of each check
proc spare_verdicts {} {
    set groups [spare_groups]
    set reach [um $::env(SPARE_REACH)]
    set verdicts {}
    foreach {item command} [list \
            cover      [list check_cover $groups $reach] \
            places     [list check_places $groups] \
            contents   [list check_contents $groups] \
            dont_touch [list check_dont_touch $groups] \
            ties       [list check_ties $groups] \
            outputs    [list check_outputs $groups] \
            scan       [list check_scan $groups] \
            clocks     [list check_clocks $groups $reach]] {
        lassign [{*}$command] problems figures
        if {![dict size $groups]} {
            lappend problems "no spare groups in the database"
        }
        lappend verdicts [list $item $problems $figures]
    }
    return $verdicts
}

proc spare_summary {} {
    set groups [spare_groups]
    set cells 0
    set area 0.0
    dict for {group members} $groups {
        foreach inst [concat {*}[dict values $members]] {
            set master [$inst getMaster]
            incr cells
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return [format "%d groups, %d cells, %.1f um2" [dict size $groups] $cells $area]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {![info exists ::env(SPARE_DB)] || ![file exists $::env(SPARE_DB)]} {
    puts "FAIL input: no database at [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : {SPARE_DB unset}}]"
    exit 1
}
read_db $::env(SPARE_DB)

set failures 0
foreach verdict [spare_verdicts] {
    lassign $verdict item problems figures
    if {[llength $problems]} {
        foreach problem [lrange $problems 0 19] {
            puts "  $problem"
        }
        puts "FAIL $item: [llength $problems] problems; $figures"
        incr failures
    } else {
        puts "PASS $item: $figures"
    }
}
if {$failures} {
    puts "FAIL check_spares: $failures items failed on $::env(SPARE_DB)"
    exit 1
}
puts "PASS check_spares: [spare_summary] on $::env(SPARE_DB)"
