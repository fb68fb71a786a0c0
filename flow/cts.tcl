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

# SRAM CLOCK BALANCE
# The read registers sit behind clock gates, so they are clocked later than any leaf of the SRAM's own net.
# Buffers in front of each SRAM clock pin bring it to within 50 ps of their mean arrival, as the read budget assumes.
# The leaf repair leaves the SRAM pins to this step, which always puts a first buffer at a pin with a slow edge.
# A stage is added only while the read data keeps 0.25 ns of setup slack: the curve tables feed the sort logic in
# the same cycle, and delaying their clock in full would cost that path 0.5 ns.
proc read_slack {inst} {
    return [tcl::mathfunc::min {*}[lmap pin [get_pins [$inst getName]/A_DOUT*] {get_property $pin slack_max}]]
}

proc read_register_arrivals {inst} {
    set arrivals {}
    foreach endpoint [get_fanout -from [get_pins [$inst getName]/A_DOUT*] -endpoints_only -flat] {
        foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
            if {[get_property $pin is_register_clock]} { lappend arrivals [get_property $pin arrival_max_rise] }
        }
    }
    return $arrivals
}

foreach entry $sram_clocks {
    lassign $entry inst iterm
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrivals [read_register_arrivals $inst]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set before [get_property $pin arrival_max_rise]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
    set stages 0
    while {$stages < 12 && ([get_property $pin arrival_max_rise] < $target - 0.05 && [read_slack $inst] > 0.25
                            || $stages == 0 && [pin_slew $pin] > $::env(CLOCK_SINK_SLEW))} {
        incr stages
        insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins $pin -location $location \
            -buffer_name sram_clock_delay_$stages -net_name sram_clock_delay_$stages
        estimate_parasitics -placement
    }
    puts [format "%s clock %.3f ns, %d stages to %.3f ns, its %d read registers %.3f to %.3f ns (mean %.3f),\
        read slack %.3f ns" [get_full_name $pin] $before $stages [get_property $pin arrival_max_rise] [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target [read_slack $inst]]
}
report_corners 4_2_balanced $corners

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
