source [file dirname [info script]]/backend.tcl

set corners {slow fast}
load_stage $::env(FLOW_DIR)/$::env(PLACE_STAGE).odb $corners 0
estimate_parasitics -placement
report_corners 4_0_placed $corners

# PORT BUFFERS
# Every port that is not yet met by a buffer of its own gets one beside its pin. The repair then sizes the port's
# net, which it leaves alone while a port drives it (presetn reached its synchronizers with a 1.4 ns slew).
set block [ord::get_db_block]
set port_buffers 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set pins [get_pins -of_objects $net]
    if {[llength $pins] == 0} continue
    if {[llength $pins] == 1 && [library_buffer [get_property [get_cells -of_objects $pins] ref_name]]} continue
    lassign [[$block findBTerm $name] getFirstPinLocation] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
}
puts "port buffers added: $port_buffers"

# SRAM READ BUFFERS
# An SRAM output pin may drive 64 fF at the slow corner, and read nets that leave the pin strip came out of routing
# over it (curves/g_table[2] A_DOUT[5] at 69.3 fF in the run of commit ac4fc3f). Every read pin whose net has more
# than one load, or a load more than 40 um away, gets a buffer beside the pin.
set read_buffers 0
set read_reach [ord::microns_to_dbu 40.0]
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        set far 0
        foreach load $loads {
            lassign [[$load getInst] getLocation] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $read_reach} { set far 1 }
        }
        if {[llength $loads] <= 1 && !$far} continue
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
            -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
            -buffer_name sram_read_buffer_$read_buffers -net_name sram_read_net_$read_buffers
        incr read_buffers
    }
}
puts "SRAM read buffers added: $read_buffers"
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::env(MAX_WIRE_LENGTH)
detailed_placement
estimate_parasitics -placement
report_corners 4_0_repaired $corners

# SRAM CLOCK PINS
# The tree builder would put the SRAM clock pins on a macro tree of their own, clocked apart from the
# registers that read them. They leave the tree here and join a leaf of their own clock net afterwards.
set sram_clocks {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isInputSignal] == 0} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_register_clock]} continue
        lappend sram_clocks [list $inst $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"
# Taking the pins off changed a net behind the estimator's back, and it refuses the buffers below (EST-0104) until it
# estimates again
estimate_parasitics -placement

source [file dirname [info script]]/clock_repair.tcl

# REGISTER CLOCK LEAVES
# Every register hangs on a leaf buffer of at most eight sinks (Liberty's fanout limit) within the leaf diameter,
# placed at its sinks' centroid, and every leaf hangs directly on a clock gate or, for the ungated registers, on a
# stand-in buffer. The tree builder then reaches only the gates and stand-ins, which it balances as plain sinks, so no
# gate gets a tree of its own and no delay chain is needed ahead of a gate.
set fanout_limit 8

proc group_diameter {group} {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Splits items {iterm x y} into groups of at most fanout_limit within the diameter (dbu, width plus height). Each cut
# is across the longer side, at its widest gap among the cuts that leave both halves a whole number of full groups.
proc split_groups {items diameter} {
    set total [llength $items]
    if {$total <= $::fanout_limit && [group_diameter $items] <= $diameter} { return [list $items] }
    set count [expr {max(2, ($total + $::fanout_limit - 1) / $::fanout_limit)}]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set first_count [expr {$count / 2}]
    set low [expr {max(1, $total - $::fanout_limit * ($count - $first_count))}]
    set high [expr {min($total - 1, $::fanout_limit * $first_count)}]
    set balanced [expr {min($high, max($low, round(double($total) * $first_count / $count)))}]
    set cut $balanced
    set widest -1
    for {set index $low} {$index <= $high} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest || ($gap == $widest && abs($index - $balanced) < abs($cut - $balanced))} {
            set widest $gap
            set cut $index
        }
    }
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $diameter] \
        [split_groups [lrange $sorted $cut end] $diameter]]
}

# One buffer per group on net, at the group's centroid. Returns the new buffers' inputs as items.
proc buffer_groups {net items diameter buffer_cell prefix} {
    set groups [split_groups $items [ord::microns_to_dbu $diameter]]
    set inputs {}
    foreach group $groups {
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
            -load_pins [lmap item $group {sta_pin [lindex $item 0]}] \
            -location [centroid_microns [lmap item $group {lindex $item 0}]] \
            -buffer_name ${prefix}_buffer -net_name ${prefix}_net]]
        incr ::leaf_buffers
        lappend ::built_nets [[$buffer getFirstOutput] getNet]
        set input [$buffer findITerm A]
        lappend inputs [list $input {*}[iterm_location $input]]
    }
    return $inputs
}

# A copy of gate on the same inputs, at the centroid of the loads that it takes over on a net of its own
proc clone_gate {gate loads} {
    set name [$gate getName]_clone_$::gate_clones
    incr ::gate_clones
    set clone [odb::dbInst_create $::block [$gate getMaster] $name 0 [$gate getModule]]
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set copy [$clone findITerm [[$iterm getMTerm] getName]]
        $copy connect $net
        if {[$iterm getModNet] ne "NULL"} { $copy connect [$iterm getModNet] }
    }
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$clone getFirstOutput] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    lassign [centroid_microns $loads] x y
    $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $clone setPlacementStatus PLACED
    return $clone
}

set leaf_buffers 0
set gate_clones 0
set built_nets {}
set leaf_cells $::env(CLOCK_LEAF_BUFFERS)
set gate_diameter [ord::microns_to_dbu $::env(CLOCK_GATE_DIAMETER)]
set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach gate $gates {
    set net [[$gate getFirstOutput] getNet]
    if {$net eq "NULL"} continue
    lappend built_nets $net
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[iterm_location $iterm]] }
    }
    if {![llength $sinks]} continue
    set leaves [buffer_groups $net $sinks $::env(CLOCK_LEAF_DIAMETER) [lindex $leaf_cells 0] gate_leaf]

    # Where the leaves do not fit under one gate, by count or by reach, each further group of leaves gets a copy of
    # the gate beside it. The copy's clock pin costs energy on every edge, even while the gate is closed. On a gate
    # that stays open it costs less than the branch or driver buffer and the long gated wire that it saves, and every
    # gated register stays one leaf below its gate.
    set groups [split_groups $leaves $gate_diameter]
    foreach group [lrange $groups 1 end] {
        set clone [clone_gate $gate [lmap item $group {lindex $item 0}]]
        lappend gates $clone
        lappend built_nets [[$clone getFirstOutput] getNet]
    }

    # The placer put each gate beside its enable logic, up to 850 um from its registers' centroid (crossbar/gate_slot),
    # so the gate moves to the centroid of its own leaves and the ungated tree reaches it there.
    lassign [centroid_microns [lmap item [lindex $groups 0] {lindex $item 0}]] x y
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

# Registers on a clock root that also feeds gates get leaves of their own below a stand-in buffer per group, which
# takes the place of the gate and keeps them at the gated registers' latency (pclk_regs joined the port registers
# 0.67 ns ahead of the gated ones without it).
set standins 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} continue
        set net [$bterm getNet]
        set sinks {}
        set gated 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[clock_cell [$iterm getInst]]} { incr gated; continue }
            lappend sinks [list $iterm {*}[iterm_location $iterm]]
        }
        if {!$gated || ![llength $sinks]} continue
        set leaves [buffer_groups $net $sinks $::env(CLOCK_LEAF_DIAMETER) [lindex $leaf_cells 0] ungated_leaf]
        foreach group [split_groups $leaves $gate_diameter] {
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CLOCK_STANDIN_BUFFER) \
                -net [$net getName] -load_pins [lmap item $group {sta_pin [lindex $item 0]}] \
                -location [centroid_microns [lmap item $group {lindex $item 0}]] \
                -buffer_name ungated_root_buffer -net_name ungated_root_net]]
            # The tree builder leaves a root net alone once a buffer of its own kind is on it, so the stand-in is
            # marked as part of the netlist and the builder takes it for a sink.
            $buffer setSourceType NETLIST
            lappend built_nets [[$buffer getFirstOutput] getNet]
            incr standins
        }
    }
}
puts "clock gates: [llength $gates], $leaf_buffers leaf buffers, $gate_clones gate copies, $standins stand-ins"

# Leaves start at the smallest buffer and take the next larger one while a sink is over the slew limit. A gate whose
# own output is still over the tree limit gets a buffer beside it for all its loads. Clock slews read zero while the
# clocks are ideal.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set round 1} {$round <= 2} {incr round} {
    set resized 0
    foreach net $built_nets {
        set driver [$net getFirstOutput]
        set master [[$driver getInst] getMaster]
        set index [lsearch -exact $leaf_cells [$master getName]]
        if {$index < 0 || $index == [llength $leaf_cells] - 1} continue
        set worst 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set worst [expr {max($worst, [pin_slew [sta_pin $iterm]])}] }
        }
        if {$worst <= $::env(CLOCK_SINK_SLEW)} continue
        [$driver getInst] swapMaster [[ord::get_db] findMaster [lindex $leaf_cells [expr {$index + 1}]]]
        incr resized
    }
    estimate_parasitics -placement
    puts "clock leaves resized in round $round: $resized"
}
set gate_drivers 0
foreach gate $gates {
    set output [$gate getFirstOutput]
    if {[pin_slew [sta_pin $output]] <= $::env(CLOCK_TREE_SLEW)} continue
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [sta_pin $iterm] }
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(CLOCK_TREE_BUFFER) -net [$net getName] \
        -load_pins $loads -location [centroid_microns [list $output]] \
        -buffer_name gate_driver_buffer -net_name gate_driver_net]]
    lappend built_nets [[$buffer getFirstOutput] getNet]
    incr gate_drivers
}
estimate_parasitics -placement
puts "clock gates given a driver: $gate_drivers"

# CLOCK TREE
# The nets built above are left to themselves. Without insertion delays the builder takes gates and stand-ins as plain
# sinks and adds no delay buffers. With them it balanced every gated branch by a delay chain ahead of its gate (87
# delay buffers at the tree stage of release 1.0.1). Dummy loads are left out as well, because they only evened the
# load of sibling buffers and drew power on every edge.
foreach net $built_nets { cts::set_skip_clock_nets $net }
repair_clock_inverters
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -tree_buf $::env(CTS_TREE_BUFFER) \
    -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
    -no_insertion_delay \
    -dont_use_dummy_load \
    -repair_clock_nets
report_cts -out_file $::env(REPORT_DIR)/4_cts_tree.rpt

# SRAM CLOCK LEAVES
# Every net of the buffered tree below root, with its driving buffer and its sink count.
proc tree_leaves {root} {
    set block [ord::get_db_block]
    set leaves {}
    set root_net [$block findNet $root]
    if {$root_net eq "NULL"} { error "SRAM clock net $root is gone after the tree" }
    set queue [list $root_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[library_buffer [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } else {
                incr sinks
            }
        }
        set driver [$net getFirstOutput]
        if {$sinks > 0 && $driver ne "NULL"} { lappend leaves [list $net [$driver getInst] $sinks] }
    }
    return $leaves
}

foreach entry $sram_clocks {
    lassign $entry inst iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    set best_distance 1e30
    foreach leaf [tree_leaves $root] {
        lassign $leaf net driver sinks
        if {$sinks >= $::env(CTS_CLUSTER_SIZE)} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        set best [$block findNet $root]
        puts "WARNING: no leaf of $root has room, [$inst getName] stays on the root net"
    }
    $iterm connect $best
    puts "[$inst getName] clock joins [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
}

# TIMING REPAIR
# The SDC is read again with the tree built, so port budgets count from the real mean arrival.
read_func_sdc
estimate_parasitics -placement
report_corners 4_0_tree $corners

set clock_leaf_buffers 0
set clock_fanout_buffers 0
puts "worst clock pin slews before leaf repair: [worst_clock_sink_slew]"
for {set round 1} {$round <= 2} {incr round} {
    puts "clock leaf buffers added in round $round:\
        [repair_clock_leaves $::env(CLOCK_SINK_SLEW) $::env(CLOCK_LEAF_RADIUS) $::env(CLOCK_LEAF_BUFFER)]"
    estimate_parasitics -placement
}
for {set round 1} {$round <= 3} {incr round} {
    set added [split_clock_fanout 8 $::env(CLOCK_TREE_BUFFER)]
    puts "clock fanout buffers added in round $round: $added"
    if {$added == 0} break
}
estimate_parasitics -placement
puts "worst clock pin slews after leaf repair: [worst_clock_sink_slew]"
report_corners 4_1_tree $corners

# SRAM CLOCK SKEW
# The SRAMs' hold windows are long (A_DIN 0.98 ns and A_ADDR 0.69 ns at the slow corner), and their address and
# write-data registers sit behind clock gates, later than any leaf. An SRAM clock pin that is not ahead of its earliest
# input register by the lead moves to an earlier net of its own tree within reach, through a buffer beside the pin.
# Early is the useful direction for the read as well, which then gains the time for its wire, while the inputs have
# several nanoseconds of setup slack to give.
proc register_arrivals {pins exclude} {
    set arrivals {}
    foreach endpoint $pins {
        if {[catch {get_cells -of_objects $endpoint} cell] || $cell eq "" || [get_full_name $cell] eq $exclude} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} { lappend arrivals [get_property $pin arrival_max_rise] }
        }
    }
    return $arrivals
}

proc arrival_range {arrivals} {
    if {![llength $arrivals]} { return "none" }
    return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Every net of the buffered tree below root that has room for one more load, with its arrival and driver location. A
# net that drives an SRAM clock pin is no tap: that is the pin's own buffer net, and another SRAM hung on it pulls a
# long wire onto the first pin (bank 4 on bank 1's net gave 0.669 ns of slew at bank 1's pin after routing, against
# the Liberty limit of 0.476 ns and the sign-off's 0.595 ns at the slow corner).
proc tree_taps {root} {
    set block [ord::get_db_block]
    set taps {}
    set queue [list [$block findNet $root]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { set loads $::env(CTS_CLUSTER_SIZE) }
            if {[library_buffer [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
        set driver [$net getFirstOutput]
        if {$loads < $::env(CTS_CLUSTER_SIZE) && $driver ne "NULL"} {
            set arrival [get_property [sta_pin $driver] arrival_max_rise]
            lappend taps [list $net $arrival {*}[iterm_location $driver]]
        }
    }
    return $taps
}

foreach entry $sram_clocks {
    lassign $entry inst iterm root
    set name [$inst getName]
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set inputs {}
    foreach input [get_pins $name/A_*] {
        if {[get_property $input direction] eq "input" && [get_full_name $input] ne [get_full_name $pin]} {
            lappend inputs $input
        }
    }
    set sram [get_full_name [get_cells -of_objects $pin]]
    set launch [register_arrivals [get_fanin -to $inputs -startpoints_only -flat] $sram]
    set before [get_property $pin arrival_max_rise]
    set target [expr {[tcl::mathfunc::min {*}$launch] - $::env(SRAM_CLOCK_LEAD)}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
    set reach [ord::microns_to_dbu $::env(SRAM_CLOCK_REACH)]
    # The latest net that still meets the target, else the earliest in reach if that gains on the present one. The
    # buffer at the pin and its wire add about 0.2 ns.
    set tap ""
    if {$before > $target} {
        set best_arrival -1
        set earliest ""
        set earliest_arrival [expr {$before - 0.2}]
        foreach candidate [tree_taps $root] {
            lassign $candidate net arrival x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
            if {$arrival < $earliest_arrival} {
                set earliest_arrival $arrival
                set earliest $net
            }
            if {$arrival + 0.2 > $target || $arrival <= $best_arrival} continue
            set best_arrival $arrival
            set tap $net
        }
        if {$tap eq "" && $earliest ne "" && $earliest_arrival + 0.2 < $before - 0.1} { set tap $earliest }
    }
    if {$tap ne ""} {
        $iterm disconnect
        $iterm connect $tap
        estimate_parasitics -placement
    }
    if {$tap ne "" || [pin_slew $pin] > $::env(CLOCK_SINK_SLEW)} {
        insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins $pin -location $location -buffer_name sram_clock_buffer -net_name sram_clock_net
        estimate_parasitics -placement
    }
    set read [register_arrivals [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] $sram]
    puts [format "%s clock %.3f ns, %s %.3f ns, read registers %s, input registers %s" [get_full_name $pin] $before \
        [expr {$tap eq "" ? "kept" : "moved to [$tap getName]"}] [get_property $pin arrival_max_rise] \
        [arrival_range $read] [arrival_range $launch]]
}
report_corners 4_2_sram_clocks $corners

# EARLY PORT REGISTERS
# Port budgets count from the mean clock arrival at the registers. The route stage pulls late port registers in, and
# here a leaf whose port registers run ahead of the mean by more than CLOCK_PORT_EARLY gets a buffer in front of it,
# which holds back that leaf's sinks alone. A gate or stand-in with a light load sends its leaves early (the enable
# registers of bank 1 ran 0.34 ns ahead).
set port_delays {}
foreach clock [all_clocks] {
    set mean [mean_register_arrival $clock]
    set clock_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
    foreach cell [port_registers] {
        set pin [register_clock_pin $cell]
        if {$pin eq "" || ![dict exists $clock_pins [get_full_name $pin]]} continue
        if {$mean - [get_property $pin arrival_max_rise] <= $::env(CLOCK_PORT_EARLY)} continue
        set leaf [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$leaf eq "NULL" || ![library_buffer [[[$leaf getInst] getMaster] getName]]} continue
        set leaf [$leaf getInst]
        if {[dict exists $port_delays [$leaf getName]]} continue
        dict set port_delays [$leaf getName] 1
        set input [$leaf findITerm A]
        insert_buffer -buffer_cell $::env(CLOCK_STANDIN_BUFFER) -net [[$input getNet] getName] \
            -load_pins [sta_pin $input] -location [centroid_microns [list $input]] \
            -buffer_name port_delay_buffer -net_name port_delay_net
    }
}
estimate_parasitics -placement
puts "leaves held back for early port registers: [dict size $port_delays]"
report_corners 4_3_port_registers $corners

repair_timing \
    -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 \
    -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners 4_cts $corners
report_design_area

write_stage 4_cts
