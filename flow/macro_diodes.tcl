# MACRO PIN DIODES
# The kit's antenna deck counts the gates and metal inside an SRAM, which its LEF gives only in part, so the flow's
# antenna check cannot judge a net that reaches an SRAM. Every SRAM input with a driving cell and every gate that an
# SRAM output drives gets a diode on a free site near the pin instead. A tied SRAM input needs none, since its own tie
# cell stands beside it.
proc macro_diode_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                if {![net_is_tied $net]} { lappend targets $iterm }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} continue
                    if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
                    lappend targets $load
                }
            }
        }
    }
    return $targets
}

proc net_is_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance in um from a pin to the nearest diode on its net, or -1 without one
proc diode_distance {iterm} {
    lassign [iterm_center $iterm] x y
    set best -1
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        lassign [iterm_center $other] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    return $best
}

# Every row as {y left right site orientation}
proc row_segments {} {
    set segments {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend segments [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    return $segments
}

# Rows that may take the diode of a pin, as {y rank}. A macro pin's diode goes in the nearest rows outside the halo
# on its side, a gate pin's in its cell's row or the rows next to it.
proc diode_levels {iterm segments height} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [iterm_center $iterm] x y
    set gaps {}
    foreach segment $segments {
        lassign $segment row_y left right
        if {$x < $left || $x > $right} continue
        if {[[$inst getMaster] isBlock]} {
            set halo [$inst getHalo]
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set gap [expr {[$box yMin] - [$halo yMin] - $row_y - $height}]
            } else {
                set gap [expr {$row_y - [$box yMax] - [$halo yMax]}]
            }
            if {$gap >= 0} { dict set gaps $row_y $gap }
        } else {
            set gap [expr {abs($row_y - [$box yMin])}]
            if {$gap <= 2 * $height} { dict set gaps $row_y $gap }
        }
    }
    set levels {}
    set rank 0
    foreach {row_y gap} [lsort -stride 2 -integer -index 1 $gaps] {
        if {$rank == 4} break
        lappend levels $row_y $rank
        incr rank
    }
    return $levels
}

# The nearest place at or beyond the wanted one, in the given direction, where a cell of the width overlaps no span
proc free_place {wanted width left right site spans direction} {
    set place $wanted
    while {$place >= $left && $place + $width <= $right} {
        set blocked 0
        foreach span $spans {
            lassign $span span_left span_right
            if {$place < $span_right && $place + $width > $span_left} {
                if {$direction > 0} {
                    set place [expr {$left + int(ceil(($span_right - $left) / double($site))) * $site}]
                } else {
                    set place [expr {$left + int(floor(($span_left - $width - $left) / double($site))) * $site}]
                }
                set blocked 1
                break
            }
        }
        if {!$blocked} { return $place }
    }
    return {}
}

# Each diode takes the free site nearest its pin and is fixed while the other cells are legalized around it. Occupied
# spans are those of fixed cells and of the diodes placed so far, and a gate's diode keeps off the gate itself.
proc place_diode {diode iterm segments width height occupied_name} {
    upvar $occupied_name occupied
    lassign [iterm_center $iterm] x
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set best {}
    foreach {y rank} [diode_levels $iterm $segments $height] {
        set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
        if {![[$inst getMaster] isBlock] && $y == [$box yMin]} { lappend spans [list [$box xMin] [$box xMax]] }
        foreach segment $segments {
            lassign $segment row_y left right site orientation
            if {$row_y != $y || $x < $left || $x > $right} continue
            set wanted [expr {$left + round(($x - $width / 2.0 - $left) / double($site)) * $site}]
            set wanted [expr {min(max($wanted, $left), $right - $width)}]
            foreach direction {1 -1} {
                set place [free_place $wanted $width $left $right $site $spans $direction]
                if {$place eq ""} continue
                set cost [expr {abs($place - $wanted) + 2 * $rank * $height}]
                if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $place $y $orientation] }
            }
        }
    }
    if {![llength $best]} { error "no free site near [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    lassign $best cost place y orientation
    dict lappend occupied $y [list $place [expr {$place + $width}]]
    $diode setOrient $orientation
    $diode setLocation $place $y
    $diode setPlacementStatus FIRM
}

# Spans of the fixed cells in each row, the diodes placed so far among them
proc fixed_spans {} {
    set occupied {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $occupied
}

# Adds a diode to every target pin without one within the reach (um), legalizes and returns the number added. A gate
# that the legalizer moved away from its diode gets the diode placed again beside it, up to three times.
proc place_macro_diodes {reach prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
    if {$master eq "NULL"} { error "no master $::env(ANTENNA_CELL)" }
    set diode_pin ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { set diode_pin [$mterm getName] }
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set segments [row_segments]

    # Macro pins first, since they can use only the rows outside their halo
    set macro_pins {}
    set gate_pins {}
    foreach iterm [macro_diode_targets] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm } else { lappend gate_pins $iterm }
    }
    set occupied [fixed_spans]
    set added {}
    set index 0
    foreach iterm [concat $macro_pins $gate_pins] {
        set distance [diode_distance $iterm]
        if {$distance >= 0 && $distance <= $reach} continue
        while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
        set diode [odb::dbInst_create $block $master ${prefix}_$index]
        [$diode findITerm $diode_pin] connect [$iterm getNet]
        place_diode $diode $iterm $segments $width $height occupied
        dict set added $diode $iterm
    }
    global_connect
    detailed_placement

    for {set round 1} {$round <= 3} {incr round} {
        set far {}
        dict for {diode iterm} $added {
            if {[diode_distance $iterm] > $reach} {
                lappend far $diode $iterm
                $diode setPlacementStatus PLACED
            }
        }
        if {![llength $far]} break
        puts "macro pin diodes placed again in round $round: [expr {[llength $far] / 2}]"
        set occupied [fixed_spans]
        foreach {diode iterm} $far { place_diode $diode $iterm $segments $width $height occupied }
        detailed_placement
    }
    foreach diode [dict keys $added] { $diode setPlacementStatus PLACED }
    return [dict size $added]
}

# Fails if a target pin has no diode within the reach once the cells are legal
proc check_macro_diodes {reach} {
    set worst 0.0
    set missing {}
    set targets [macro_diode_targets]
    foreach iterm $targets {
        set distance [diode_distance $iterm]
        if {$distance < 0 || $distance > $reach} {
            lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } elseif {$distance > $worst} {
            set worst $distance
        }
    }
    puts "macro pin diodes: [llength $targets] pins, farthest diode [format %.1f $worst] um"
    if {[llength $missing]} {
        error "[llength $missing] pins without a diode within $reach um: [lrange $missing 0 9]"
    }
}
