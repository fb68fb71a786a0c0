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

# CLOCK TREE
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
                # The tree builder's dummy loads (clkload*) drive nothing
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

source [file dirname [info script]]/clock_repair.tcl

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

# Every net of the buffered tree below root that has room for one more load, with its arrival and driver location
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
