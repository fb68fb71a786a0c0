read_db $::env(SPARE_MAP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

proc signal_iterms {inst io_type} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $io_type} { lappend found $iterm }
    }
    return $found
}

# EAST REGION
set east_edge 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [$inst getHalo]
    set edge [expr {[[$inst getBBox] xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
    if {$edge > $east_edge} { set east_edge $edge }
}

# GROUPS
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([AB])_(\d+)_} [$inst getName] -> type index]} { dict lappend groups $index $inst }
}
if {[dict size $groups] == 0} { error "no spare group in $::env(SPARE_MAP_ODB)" }

# A gate is in use once an input leaves its group's tie nets or its output drives a net. The flop is in use once its
# D leaves them, since clock, scan and reset reach it in A0 already. A tie cell is in use once its net has a load
# outside the group.
proc cell_use {inst members tie_nets} {
    set master [[$inst getMaster] getName]
    set used 0
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
        set net [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ni $members} { set used 1 }
            }
        }
    } elseif {$master eq "sg13g2_sdfrbp_1"} {
        set used [expr {[[$inst findITerm D] getNet] ni $tie_nets}]
    } else {
        foreach iterm [signal_iterms $inst INPUT] {
            if {[$iterm getNet] ni $tie_nets} { set used 1 }
        }
        foreach iterm [signal_iterms $inst OUTPUT] {
            if {[$iterm getNet] ne "NULL"} { set used 1 }
        }
    }
    if {!$used} { return [list free ""] }
    set connections {}
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
        set output [lindex [signal_iterms $inst OUTPUT] 0]
        set connections [list "[[$output getMTerm] getName]=[[$output getNet] getName]"]
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getInst] in $members} continue
            lappend connections "load=[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        }
        return [list used [join $connections " "]]
    }
    foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net in $tie_nets} continue
        lappend connections "[[$iterm getMTerm] getName]=[string map {\\ {}} [$net getName]]"
    }
    return [list used [join $connections " "]]
}

set csv [open $::env(SPARE_MAP_CSV) w]
puts $csv "# spare map of [file normalize $::env(SPARE_MAP_ODB)], written by eco/spare_map.tcl"
puts $csv "group,type,east_region,group_x_um,group_y_um,cell,master,x_um,y_um,state,connections"
set cells 0
set used_cells 0
foreach index [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $index]
    regexp {^(spare_([AB])_\d+)_} [[lindex $members 0] getName] -> group type
    set tie_nets {}
    set x_min ""
    set y_min ""
    foreach inst $members {
        if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            lappend tie_nets [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
        }
        set box [$inst getBBox]
        if {$x_min eq "" || [$box xMin] < $x_min} { set x_min [$box xMin] }
        if {$y_min eq "" || [$box yMin] < $y_min} { set y_min [$box yMin] }
    }
    set east [expr {$x_min > $east_edge ? "yes" : "no"}]
    foreach entry [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] 0]}]] {
        set inst [lindex $entry 0]
        lassign [$inst getLocation] x y
        lassign [cell_use $inst $members $tie_nets] state connections
        puts $csv [join [list $group $type $east [microns $x_min] [microns $y_min] [$inst getName] \
            [[$inst getMaster] getName] [microns $x] [microns $y] $state "\"$connections\""] ,]
        incr cells
        if {$state eq "used"} { incr used_cells }
    }
}
close $csv
puts "spare map: [dict size $groups] groups, $cells cells, $used_cells in use, written to $::env(SPARE_MAP_CSV)"
