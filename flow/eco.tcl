source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/macro_diodes.tcl

set corners {slow fast}
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)

# PARASITICS OF THE ROUTED DATABASE
# Extraction runs in a session of its own, because it drops the router's patches from the database.
proc extract_step {} {
    global corners eco_input eco_output
    read_db $::env(FLOW_DIR)/$eco_input.odb
    extract_corners $::env(BACKEND_DIR)/${eco_output}_typ.spef $corners
}

# SIZING AND BUFFERING
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

proc repair_step {} {
    global corners eco_input eco_output
    load_stage $::env(FLOW_DIR)/$eco_input.odb $corners

    # Nets that the repair changes fall back to placement estimates
    set before [placement_snapshot]
    global_route -start_incremental -allow_congestion
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $::env(BACKEND_DIR)/${eco_output}_$corner.spef
    }
    report_corners ${eco_output}_before $corners

    # Slew and capacitance are repaired on the extracted wires, which the global routes read short. repair_design
    # skips nets under case analysis, and the tree stage puts clock-gate copies on scan_en up to a few hundred um from
    # their originals (41 scan-enable pins of gate copies at up to 4.38 ns of slew in the sign-off of d489c16), so the
    # case on scan_en and test_mode is lifted while the repair runs.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    report_corners ${eco_output}_electrical $corners

    # Clock pins are judged again on the extracted wires, which the tree stage could only estimate: a pin over the
    # limit gets a leaf buffer beside it. The limit is the slow corner's, where the worst clock pin of the ab65a8c
    # database read 0.285 ns against 0.2345 ns at the typical corner that the specification's 150 ps refers to
    # (1.22 times), so 0.15 ns here stands for about 125 ps at typical.
    source [file dirname [info script]]/clock_repair.tcl
    set ::clock_leaf_buffers 0
    set ::clock_fanout_buffers 0
    puts "worst clock pin slews on the extracted wires: [worst_clock_sink_slew]"
    puts "clock leaf buffers added by the ECO: [repair_clock_leaves $::env(ECO_CLOCK_SINK_SLEW) \
        $::env(CLOCK_LEAF_RADIUS) $::env(CLOCK_LEAF_BUFFER) $::env(ECO_NAME)_clock_leaf]"
    puts "clock fanout buffers added by the ECO: [split_clock_fanout 8 $::env(CLOCK_TREE_BUFFER) $::env(ECO_NAME)_clock_fanout]"

    # Setup is mended with a margin, because the repaired nets are routed again afterwards: a hold delay cell that the
    # estimate allowed on a crossbar data pin cost that path 0.7 ns once routed, in a trial of the 0.8 ns slew limit.
    # The hold repair keeps the same margin of setup slack. Setup is mended by sizing and pin swaps only. On a routed
    # database the rebuffering and unbuffering moves build their trees from stale global routes and stop the resizer
    # (RSZ-0074) or crash it. Hold buffers are free.
    repair_timing \
        -sequence sizeup,swap \
        -setup_margin $::env(ECO_SETUP_MARGIN) \
        -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -repair_tns 100 \
        -verbose

    # A hold buffer ahead of an SRAM pin takes the pin off the net of its diode
    puts "macro pin diodes added: [place_macro_diodes $::env(MACRO_DIODE_REACH) $::env(ECO_NAME)_macro_diode]"
    check_macro_diodes $::env(MACRO_DIODE_REACH)
    report_corners ${eco_output}_repaired $corners

    # Only the nets of new, resized or moved cells lose their wires and are routed again.
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO nets routed again: [dict size $touched]"
    # On the routed database every old wire stays in place, so the maze router can spend an hour on a gcell that it
    # cannot clear (seen with 1,300 rerouted nets). Its iterations are capped, and detailed routing settles what is left.
    global_route -end_incremental -allow_congestion -congestion_iterations 10 \
        -congestion_report_file $::env(REPORT_DIR)/${eco_output}_congestion.rpt

    set arguments [list \
        -output_drc $::env(REPORT_DIR)/${eco_output}_drc.rpt \
        -verbose 1]
    detailed_route {*}$arguments

    # The diode repair routes its nets again in the global router, which marks the guides congested unless told
    # otherwise, and detailed routing then refuses them (DRT-0352 in the runs of commits 27f962a and 6e6f4a9).
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas $::env(ANTENNA_CELL) -allow_congestion
        detailed_route {*}$arguments
    }
    if {![design_is_routed]} { error "unrouted nets remain after the ECO" }

    write_stage $eco_output
}

switch $::env(ECO_STEP) {
    extract { extract_step }
    repair { repair_step }
    default { error "ECO_STEP must be extract or repair" }
}
