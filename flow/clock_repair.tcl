# Clock network repair shared by the clock-tree stage and the ECO: leaf buffers at slow clock pins and the split of
# clock nets over the fanout limit. Callers set clock_leaf_buffers and clock_fanout_buffers and give a name prefix.

# CLOCK NETWORK
proc clock_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[library_buffer $master]} { return 1 }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne "" && [get_property $cell is_inverter]} { return 1 }
    return [string match sg13g2_*lgcp_* $master]
}

# Every net from the clock ports through buffers, inverters and clock gates
proc clock_network_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
        }
    }
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found [$net getId]]} continue
        dict set found [$net getId] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![clock_cell [$iterm getInst]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return [dict values $found]
}

proc sta_pin {iterm} {
    return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_slew {pin} {
    return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

proc centroid_microns {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

proc worst_clock_sink_slew {} {
    set slews [lmap pin [all_registers -clock_pins] {list [get_full_name $pin] [pin_slew $pin]}]
    set slews [lsort -real -decreasing -index 1 $slews]
    return [join [lmap entry [lrange $slews 0 4] {format "%s %.3f" {*}$entry}] ", "]
}

# CLOCK LEAVES
# Register clock pins whose slew is over the limit get a buffer of their own beside them, shared with the late pins of
# the same net within the given radius. The tree stage uses it behind its own leaves, and the ECO on the extracted
# wires. Only register clock pins count: antenna diodes on a routed clock net read the net's far-end slew, and in
# release 1.0.1 the ECO gave seven of them a leaf buffer that drove nothing but the diode.
proc repair_clock_leaves {limit radius buffer_cell {prefix clock_leaf}} {
    set radius_dbu [ord::microns_to_dbu $radius]
    set added 0
    global clock_leaf_buffers
    foreach net [clock_network_nets] {
        if {[$net getFirstOutput] eq "NULL"} continue
        set late {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [clock_cell [$iterm getInst]] || [[$iterm getInst] isBlock]} continue
            set pin [sta_pin $iterm]
            if {$pin eq "" || ![get_property $pin is_register_clock] || [pin_slew $pin] <= $limit} continue
            lappend late $iterm
        }
        while {[llength $late]} {
            set late [lassign $late seed]
            lassign [iterm_location $seed] seed_x seed_y
            set group [list $seed]
            set rest {}
            foreach iterm $late {
                lassign [iterm_location $iterm] x y
                if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $radius_dbu} {
                    lappend group $iterm
                } else {
                    lappend rest $iterm
                }
            }
            set late $rest
            insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
                -load_pins [lmap iterm $group {sta_pin $iterm}] -location [centroid_microns $group] \
                -buffer_name ${prefix}_buffer_$clock_leaf_buffers -net_name ${prefix}_net_$clock_leaf_buffers
            incr clock_leaf_buffers
            incr added
        }
    }
    return $added
}

# CLOCK FANOUT
# Liberty's fanout limit of 8 holds on the clock nets too. Below short H-tree branches the builder leaves the root
# buffer driving every leaf (32 on hclk), so each such net's loads are split into groups by position, each behind
# a new buffer, which adds one level to that tree alone.
proc split_clock_fanout {limit buffer_cell {prefix clock_fanout}} {
    set added 0
    global clock_fanout_buffers
    foreach net [clock_network_nets] {
        if {[$net getFirstOutput] eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
                lappend loads $iterm
            }
        }
        set count [llength $loads]
        if {$count <= $limit} continue
        set xs [lmap iterm $loads {lindex [iterm_location $iterm] 0}]
        set ys [lmap iterm $loads {lindex [iterm_location $iterm] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [iterm_location $iterm] $axis]}]]
        set groups [expr {min($limit, ($count + $limit - 1) / $limit)}]
        set size [expr {($count + $groups - 1) / $groups}]
        for {set start 0} {$start < $count} {incr start $size} {
            set group [lmap entry [lrange $sorted $start [expr {$start + $size - 1}]] {lindex $entry 0}]
            insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
                -load_pins [lmap iterm $group {sta_pin $iterm}] -location [centroid_microns $group] \
                -buffer_name ${prefix}_buffer_$clock_fanout_buffers -net_name ${prefix}_net_$clock_fanout_buffers
            incr clock_fanout_buffers
            incr added
        }
        puts "[$net getName]: $count loads split into $groups groups"
    }
    return $added
}

