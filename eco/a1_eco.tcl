source [file dirname [file normalize [info script]]]/../flow/backend.tcl

set corners {slow fast}
set a0_odb $::env(A0_ODB)
load_stage $a0_odb $corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES
# Instance and net names keep the netlist's escapes (linear_ink\[3\]), so they are matched without them.
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc find_registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm CLK] ne "NULL" && [regexp $pattern [plain_name $inst]]} { lappend found $inst }
    }
    return $found
}

proc find_net {name} {
    foreach net [[ord::get_db_block] getNets] {
        if {[plain_name $net] eq $name} { return $net }
    }
    error "net $name not found"
}

proc signal_iterms {inst io_type} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io_type} { lappend found $iterm }
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {inst point} {
    lassign [center $inst] x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc microns {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

# get_pins is asked one name at a time, because a list of names reaches it with its escapes doubled
proc sta_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        lappend pins {*}[get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $pins
}

# EAST REGION
set east_edge 0
foreach inst [macro_instances] {
    set halo [$inst getHalo]
    set edge [expr {[[$inst getBBox] xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
    if {$edge > $east_edge} { set east_edge $edge }
}
puts "east region from x = [microns $east_edge] um"

# SPARE GROUPS
# A group is every cell that shares a spare_<type>_<index>_ prefix. A gate is free while all its inputs sit on its
# group's tie nets and its output is open.
set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[AB]_\d+)_} [$inst getName] -> group]} { dict lappend spare_groups $group $inst }
}
if {[dict size $spare_groups] == 0} { error "no spare group in $a0_odb" }

proc group_tie {inst master} {
    regexp {^(spare_[AB]_\d+)_} [$inst getName] -> group
    foreach member [dict get $::spare_groups $group] {
        if {[[$member getMaster] getName] eq $master} { return [[lindex [signal_iterms $member OUTPUT] 0] getNet] }
    }
    return NULL
}

set free_gates {}
set tie_highs {}
foreach {group members} $spare_groups {
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tiehi"} { lappend tie_highs $inst }
        if {$master in {sg13g2_tielo sg13g2_tiehi sg13g2_sdfrbp_1}} continue
        set ties [list [group_tie $inst sg13g2_tielo] [group_tie $inst sg13g2_tiehi]]
        set outputs [signal_iterms $inst OUTPUT]
        set free [expr {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] eq "NULL"}]
        foreach iterm [signal_iterms $inst INPUT] {
            if {[$iterm getNet] ni $ties} { set free 0 }
        }
        if {$free} { dict lappend free_gates $master $inst }
    }
}
puts "free spare gates: [dict map {master insts} $free_gates {llength $insts}]"

# LANE NETS AND LOADS
# Bits 1:0 of each lane's linear register reach the output buffer through an AND2 with "bits 9:2 not all zero",
# built as NOR4 + NOR4 -> NAND2. Scan data pins stay on the register's own net, so the chains shift as in A0.
# A buffer or hold delay cell whose outputs reach only scan data pins belongs to the chain, so it stays on the
# register's net too (hold8807 carried linear_ink[20] to a spare flop's scan input in the run of commit 9602349)
# A buffer or hold delay cell on the register's net that feeds both a scan data pin and a functional pin stays on the
# register's net for the scan pin, and its functional loads move to the zeroed value themselves (hold10000 carried
# linear_ink[50] to output_stage/tail[50]/D and to tail[51]/SCD in the run of commit f64fbc6, and moving it broke
# chain 2). Returns those functional loads, or an empty list for any other load.
proc split_loads {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return {} }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
    set scan 0
    set functional {}
    foreach load [[$output getNet] getITerms] {
        if {$load eq $output} continue
        if {[scan_only $load]} { incr scan } else { lappend functional $load }
    }
    if {$scan == 0} { return {} }
    return $functional
}

proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return 0 }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    foreach load [[$output getNet] getITerms] {
        if {$load eq $output} continue
        if {![scan_only $load]} { return 0 }
    }
    return 1
}

set lanes {}
for {set lane 0} {$lane < 6} {incr lane} {
    set registers {}
    set nets {}
    for {set bit 0} {$bit < 10} {incr bit} {
        set index [expr {10 * $lane + $bit}]
        set register [find_registers "^linearize/linear_ink\\\[$index\\\]"]
        if {[llength $register] != 1} { error "linear register bit $index: [llength $register] matches" }
        lappend registers $register
        lappend nets [[$register findITerm Q] getNet]
    }
    set loads {}
    foreach bit {0 1} {
        set bit_loads {}
        foreach iterm [[lindex $nets $bit] getITerms] {
            if {[$iterm getInst] eq [lindex $registers $bit] || [scan_only $iterm]} continue
            set functional [split_loads $iterm]
            if {[llength $functional] > 0} {
                lappend bit_loads {*}$functional
                continue
            }
            lappend bit_loads $iterm
        }
        if {[llength $bit_loads] == 0} { error "lane $lane bit $bit has no load besides scan" }
        lappend loads $bit_loads
    }
    dict set lanes $lane [dict create registers $registers nets $nets loads $loads]
}

# LIMITED FLAG
set limited_flop [find_registers {^limiter/limited(_flag)?($|\$)}]
if {[llength $limited_flop] != 1} { error "limited flop: [llength $limited_flop] matches" }
set limited_d [$limited_flop findITerm D]
set limit_hit [find_net limiter/limit_hit]

# REVISION BIT
# REV bit 0 is the one tie-low in the read-data cone of hrdata[0]. It moves to rev_tie's tie-high beside it. A database
# whose tie repair spread the tie-lows to their loads and removed the unloaded tie-highs has none, and there the bit
# moves to the tie-high of the nearest spare group.
proc read_data_ties {bterm} {
    set ties {}
    set visited {}
    set pending [list [list [$bterm getNet] 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net registers
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
                lappend ties $inst
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                set data [$inst findITerm D]
                if {$registers == 0 && $data ne "NULL"} { lappend pending [list [$data getNet] 1] }
            } else {
                foreach iterm [signal_iterms $inst INPUT] { lappend pending [list [$iterm getNet] $registers] }
            }
        }
    }
    return $ties
}

set rev_ties [read_data_ties [$block findBTerm {hrdata[0]}]]
if {[llength $rev_ties] != 1} {
    error "REV bit 0: [llength $rev_ties] tie-low cells in the read-data cone of hrdata\[0\]"
}
set rev_tie [lindex $rev_ties 0]
set rev_loads {}
foreach iterm [[[$rev_tie findITerm L_LO] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend rev_loads $iterm }
}
set tie_high ""
if {[regsub {tie_low$} [plain_name $rev_tie] tie_high sibling]} {
    foreach inst [$block getInsts] {
        if {[plain_name $inst] eq $sibling && [[$inst getMaster] getName] eq "sg13g2_tiehi"} { set tie_high $inst }
    }
}
if {$tie_high eq ""} {
    set rev_point [centroid [lmap iterm $rev_loads {$iterm getInst}]]
    set tie_high [lindex [lsort -integer -index 1 [lmap inst $tie_highs {list $inst [distance $inst $rev_point]}]] 0 0]
}

# A0 TIMING OF THE PATHS TO CHANGE
proc path_slack {corner min_max args} {
    set paths [find_timing_paths {*}$args -path_delay $min_max -scenes $corner]
    if {[llength $paths] == 0} { return "none" }
    return [format %.3f [expr {[get_property [lindex $paths 0] slack]}]]
}

proc changed_path_slacks {} {
    global lanes limited_d
    set slacks {}
    dict for {lane entry} $lanes {
        set loads [sta_pins [concat {*}[dict get $entry loads]]]
        set clocks [sta_pins [lmap register [dict get $entry registers] {$register findITerm CLK}]]
        dict set slacks "lane $lane bits 1:0 to output buffer" \
            [list [path_slack slow max -through $loads] [path_slack fast min -through $loads]]
        dict set slacks "lane $lane register to any endpoint" \
            [list [path_slack slow max -from $clocks] [path_slack fast min -from $clocks]]
    }
    set limited [sta_pins [list $limited_d]]
    dict set slacks "limited flag D" [list [path_slack slow max -to $limited] [path_slack fast min -to $limited]]
    dict set slacks "whole design" [list [slack_ns slow max] [slack_ns fast min]]
    return $slacks
}

set a0_flow [file dirname $a0_odb]
foreach corner $corners {
    read_spef -corner $corner $a0_flow/6_final_$corner.spef
}
set a0_slacks [changed_path_slacks]

# SNAPSHOTS
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $snapshot
}

# Wires are compared by their shapes and vias, since the router writes a net back with new rule marks even where its
# geometry is unchanged
proc wire_geometry {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                if {$path ne ""} { lappend paths $path }
                set path [[$decoder getLayer] getName]
            } \
            $::odb::dbWireDecoder_POINT { append path " ([$decoder getPoint])" } \
            $::odb::dbWireDecoder_POINT_EXT { append path " ([$decoder getPoint_ext])" } \
            $::odb::dbWireDecoder_VIA { append path " [[$decoder getVia] getName]" } \
            $::odb::dbWireDecoder_TECH_VIA { append path " [[$decoder getTechVia] getName]" } \
            $::odb::dbWireDecoder_RECT { append path " patch" }
    }
    lappend paths $path
    $decoder -delete
    return [lsort $paths]
}

proc wire_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { dict set signatures [$net getName] [wire_geometry $wire] }
    }
    return $signatures
}

set a0_placement [placement_snapshot]
set a0_wires [wire_signatures]

# REWIRING
# Spare gates are dont_touch, which the database also applies to their pins, so the flag is lifted for each edit.
set round_nets {}
set changed_nets {}
set changed_insts {}
proc attach {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::round_nets [$old getName] $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set ::round_nets [$net getName] $net
    }
    $inst setDoNotTouch $held
    dict set ::changed_insts [$inst getName] $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "net $name exists already" }
    return $net
}

# A role is one spare gate of the change: its kind, the point it should stand near, its input nets by pin and its
# output net. A gate whose nets break the antenna rule is excluded and its role goes to the next nearest one.
set roles {}
set excluded {}
proc fill_role {name master point inputs output {east_only 1}} {
    set candidates {}
    foreach inst [dict get $::free_gates $master] {
        if {[dict exists $::excluded [$inst getName]]} continue
        if {$east_only && [[$inst getBBox] xMin] < $::east_edge} continue
        lappend candidates [list $inst [distance $inst $point]]
    }
    if {[llength $candidates] == 0} { error "no free $master left for $name" }
    set cell [lindex [lsort -integer -index 1 $candidates] 0 0]
    dict set ::free_gates $master [lsearch -all -inline -not -exact [dict get $::free_gates $master] $cell]
    foreach {pin net} $inputs { attach [$cell findITerm $pin] $net }
    attach [lindex [signal_iterms $cell OUTPUT] 0] $output
    dict set ::roles $name [dict create master $master point $point inputs $inputs output $output cell $cell \
        east_only $east_only]
    return $cell
}

proc refill_role {name} {
    set role [dict get $::roles $name]
    set cell [dict get $role cell]
    dict set ::excluded [$cell getName] 1
    set tie_low [group_tie $cell sg13g2_tielo]
    foreach iterm [signal_iterms $cell INPUT] { attach $iterm $tie_low }
    attach [lindex [signal_iterms $cell OUTPUT] 0] NULL
    fill_role $name [dict get $role master] [dict get $role point] [dict get $role inputs] [dict get $role output] \
        [dict get $role east_only]
}

# The router takes its dirty nets from the edits made after this point
global_route -start_incremental -allow_congestion

# ZEROING OF INKS UNDER 4
dict for {lane entry} $lanes {
    set registers [dict get $entry registers]
    set nets [dict get $entry nets]
    set low_zero [new_net a1_lane${lane}_low_zero]
    set high_zero [new_net a1_lane${lane}_high_zero]
    set nonzero [new_net a1_lane${lane}_nonzero]
    set gates {}
    lappend gates [fill_role lane${lane}_low sg13g2_nor4_1 [centroid [lrange $registers 2 5]] \
        [list A [lindex $nets 2] B [lindex $nets 3] C [lindex $nets 4] D [lindex $nets 5]] $low_zero]
    lappend gates [fill_role lane${lane}_high sg13g2_nor4_1 [centroid [lrange $registers 6 9]] \
        [list A [lindex $nets 6] B [lindex $nets 7] C [lindex $nets 8] D [lindex $nets 9]] $high_zero]
    foreach bit {0 1} {
        set loads [lindex [dict get $entry loads] $bit]
        set zeroed [new_net a1_lane${lane}_ink${bit}]
        set point [centroid [concat [lindex $registers $bit] [lmap iterm $loads {$iterm getInst}]]]
        lappend gates [fill_role lane${lane}_and${bit} sg13g2_and2_1 $point \
            [list A [lindex $nets $bit] B $nonzero] $zeroed]
        foreach iterm $loads { attach $iterm $zeroed }
    }
    fill_role lane${lane}_nand sg13g2_nand2_1 [centroid $gates] [list A $low_zero B $high_zero] $nonzero
}

# STICKY LIMITED FLAG
# The flop's D keeps A0's next state (limited AND NOT clear) on one input of a spare OR2, and limit_hit is the other.
set limited_next [new_net a1_limited_next]
fill_role limited sg13g2_or2_1 [center $limited_flop] [list A $limit_hit B [$limited_d getNet]] $limited_next 0
attach $limited_d $limited_next

# REVISION 1
set high_level [[$tie_high findITerm L_HI] getNet]
if {$high_level eq "NULL"} {
    set high_level [new_net a1_rev0_high]
    attach [$tie_high findITerm L_HI] $high_level
}
foreach iterm $rev_loads { attach $iterm $high_level }
puts "REV bit 0: [llength $rev_loads] loads moved from [$rev_tie getName] to [$tie_high getName]"

# ROUTING
# Only the changed nets lose their wires. Each round that finds an antenna violation on them gives the gates on the
# violating nets to their next nearest spares and routes the changed nets again, since no diode may be added.
proc route_round {round} {
    dict for {name net} $::round_nets {
        if {[$net isSpecial]} { error "special net $name was changed" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set ::changed_nets $name $net
    }
    puts "round $round: [dict size $::round_nets] nets routed again"
    set ::round_nets {}
    # No congestion report is asked for: a second incremental route wrote it under a garbled file name.
    global_route -end_incremental -allow_congestion -congestion_iterations 10

    # The detailed router reads the clock nets' non-default rules back as Metal1 spacing errors against the rails at
    # their pin access (297 on the unchanged A0 database, none without the rules), and would cut those nets again.
    # No clock net is changed, so the rules are lifted for detailed routing. The router then writes every such wire
    # back as default-rule wiring, so each one whose shapes it left alone gets its A0 wire back, rule marks included.
    suppress_message ODB 62
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [dict exists $::changed_nets [$net getName]] || [$net getWire] eq "NULL"} continue
        set copy [odb::dbWire_create [ord::get_db_block]]
        $copy append [$net getWire]
        lappend held $net $rule $copy
        $net setNonDefaultRule NULL
    }
    detailed_route \
        -output_drc $::env(REPORT_DIR)/a1_eco_drc.rpt \
        -verbose 1
    foreach {net rule copy} $held {
        $net setNonDefaultRule $rule
        if {[$net getWire] ne "NULL" && [wire_geometry [$net getWire]] eq [wire_geometry $copy]} {
            odb::dbWire_destroy [$net getWire]
            [odb::dbWire_create $net] append $copy
        }
        odb::dbWire_destroy $copy
    }
    unsuppress_message ODB 62
}

# Nets that break the antenna rule anywhere in the block, from check_antennas' report
proc antenna_violations {round} {
    set file $::env(REPORT_DIR)/a1_eco_antennas_round$round.rpt
    set count [check_antennas -report_file $file]
    if {$count == 0} { return {} }
    set handle [open $file]
    set names [regexp -all -inline -line {^Net: (.*)$} [read $handle]]
    close $handle
    set nets {}
    foreach {line name} $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "the antenna report names net $name, which the database does not hold" }
        lappend nets $net
    }
    if {[llength $nets] != $count} { error "check_antennas counted $count nets and its report names [llength $nets]" }
    return $nets
}

for {set round 1} {1} {incr round} {
    route_round $round
    set violating {}
    set collateral {}
    foreach net [antenna_violations $round] {
        if {[dict exists $::changed_nets [$net getName]]} { lappend violating $net } else { lappend collateral $net }
    }
    if {[llength $violating] == 0 && [llength $collateral] == 0} break
    puts "round $round: antenna violations on [lmap net $violating {$net getName}],\
        on unchanged nets that the router cut again [lmap net $collateral {$net getName}]"
    if {$round == 3} { error "antenna violations remain after $round rounds" }

    # A changed net's gates go to their next nearest spares. An unchanged net that the detailed router cut again
    # beside the changed ones is routed again in the next round, since no diode may be added.
    global_route -start_incremental -allow_congestion
    set moved {}
    dict for {name role} $roles {
        foreach iterm [[dict get $role cell] getITerms] {
            if {[$iterm getNet] in $violating && $name ni $moved} { lappend moved $name }
        }
    }
    if {[llength $violating] > 0 && [llength $moved] == 0} {
        error "antenna violations on changed nets that no spare gate drives or loads"
    }
    foreach name $moved { refill_role $name }
    foreach net $collateral { dict set ::round_nets [$net getName] $net }
}
if {![design_is_routed]} { error "unrouted nets remain after the A1 change" }

# CHECKS
set antenna_nets [check_antennas -report_file $::env(REPORT_DIR)/a1_eco_antennas.rpt]
source [file dirname [file normalize [info script]]]/../flow/macro_diodes.tcl
check_macro_diodes $::env(MACRO_DIODE_REACH)
set drc_count 0
if {[file exists $::env(REPORT_DIR)/a1_eco_drc.rpt]} {
    set file [open $::env(REPORT_DIR)/a1_eco_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $file]]
    close $file
}

# Placement must be exactly A0's: no cell added, removed, moved, resized or turned, fill included.
set a1_placement [placement_snapshot]
set placement_changes 0
dict for {name state} $a0_placement {
    if {![dict exists $a1_placement $name] || [dict get $a1_placement $name] ne $state} { incr placement_changes }
}
incr placement_changes [expr {[dict size $a1_placement] - [dict size $a0_placement]}]
if {$placement_changes != 0} { error "$placement_changes cells differ from A0 in master, place or orientation" }
check_placement -verbose

set a1_wires [wire_signatures]
set rerouted {}
dict for {name wire} $a1_wires {
    if {![dict exists $a0_wires $name] || [dict get $a0_wires $name] ne $wire} { lappend rerouted $name }
}
set unchanged_rerouted [lmap name $rerouted {expr {[dict exists $changed_nets $name] ? [continue] : $name}}]
if {$antenna_nets > 0} {
    error "antenna violations on $antenna_nets nets, listed in $::env(REPORT_DIR)/a1_eco_antennas.rpt"
}

# DATABASE, DEF, NETLIST AND GDS
write_stage 6_final
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/6_final.v
stream_gds $::env(FLOW_DIR)/6_final.def $::env(FLOW_DIR)/6_final.gds

# PARASITICS AND TIMING
extract_corners $::env(FLOW_DIR)/6_final_typ.spef $corners
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_DIR)/6_final_$corner.spef
}
report_corners a1_final $corners
set a1_slacks [changed_path_slacks]

# REPORT
set report [open $::env(REPORT_DIR)/a1_eco.rpt w]
puts $report "A0 database            $a0_odb"
puts $report "spare gates used       [dict size $roles]"
puts $report "cells with a changed pin  [dict size $changed_insts]"
puts $report "nets changed           [dict size $changed_nets]"
puts $report "nets with new wiring   [llength $rerouted] ([llength $unchanged_rerouted] of them not changed by the ECO)"
puts $report "routing rounds         $round"
puts $report "detailed route DRC     $drc_count"
puts $report "antenna violations     $antenna_nets nets"
puts $report "cells moved or resized $placement_changes"
puts $report ""
puts $report [format "%-10s %-24s %-16s %s" role cell master "place (um)"]
dict for {name role} $roles {
    set cell [dict get $role cell]
    lassign [$cell getLocation] x y
    puts $report [format "%-10s %-24s %-16s %s %s" $name [$cell getName] [dict get $role master] \
        [microns $x] [microns $y]]
}
lassign [$tie_high getLocation] x y
puts $report [format "%-10s %-24s %-16s %s %s" rev_bit0 [$tie_high getName] sg13g2_tiehi [microns $x] [microns $y]]
puts $report ""
puts $report [format "%-38s %10s %10s %10s %10s" path "A0 setup" "A1 setup" "A0 hold" "A1 hold"]
puts $report [format "%-38s %10s %10s %10s %10s" "" "slow ns" "slow ns" "fast ns" "fast ns"]
dict for {path a1} $a1_slacks {
    lassign [dict get $a0_slacks $path] a0_setup a0_hold
    lassign $a1 a1_setup a1_hold
    puts $report [format "%-38s %10s %10s %10s %10s" $path $a0_setup $a1_setup $a0_hold $a1_hold]
}
if {[llength $unchanged_rerouted] > 0} {
    puts $report ""
    puts $report "nets rewired by the router beside the changed ones: $unchanged_rerouted"
}
close $report
puts [exec cat $::env(REPORT_DIR)/a1_eco.rpt]

# Detailed reports of the changed paths
close [open $::env(REPORT_DIR)/a1_eco_paths.rpt w]
dict for {lane entry} $lanes {
    set loads [sta_pins [concat {*}[dict get $entry loads]]]
    tee -quiet -append -file $::env(REPORT_DIR)/a1_eco_paths.rpt \
        [list report_checks -through $loads -path_delay max -scenes slow -fields {slew cap fanout} -digits 3]
    tee -quiet -append -file $::env(REPORT_DIR)/a1_eco_paths.rpt \
        [list report_checks -through $loads -path_delay min -scenes fast -digits 3]
}
set limited [sta_pins [list $limited_d]]
tee -quiet -append -file $::env(REPORT_DIR)/a1_eco_paths.rpt \
    [list report_checks -to $limited -path_delay max -scenes slow -fields {slew cap fanout} -digits 3]
tee -quiet -append -file $::env(REPORT_DIR)/a1_eco_paths.rpt \
    [list report_checks -to $limited -path_delay min -scenes fast -digits 3]
