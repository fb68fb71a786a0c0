source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/macro_diodes.tcl

set corners {slow fast}

# GLOBAL ROUTE
proc global_step {} {
    global corners
    load_stage $::env(FLOW_DIR)/4_cts.odb $corners

    # PORT REGISTER CLOCKS
    # Routed clock wires detour around the banks, which left the bank 4 enable registers 0.8 ns after the mean
    # arrival, against 0.3 ns in the estimate. Port registers later than the mean by 0.15 ns in the estimate get their
    # clock gate moved up the tree, to an earlier net within 500 um. This is done before routing, because the
    # estimator refuses to continue on nets that were removed under global routes (EST-0104).
    estimate_parasitics -placement
    puts "clock gates moved for port registers: [pull_in_port_registers 0.15 500]"
    estimate_parasitics -placement

    # Metal2 carries the pin access, so it gets most of the reserve. With Metal3 at 0.5 the repair buffers left one
    # gcell over capacity in the 38 um channel where the curve tables face each other (capacity 8, usage 9), and
    # the full route that then had to follow cost 0.4 ns of setup. At 0.4 the repair passes stayed free of overflow.
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.4
    set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

    pin_access
    global_route \
        -congestion_iterations 50 \
        -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt \
        -verbose
    save_layout_picture 5_1_congestion "Routing Congestion"
    estimate_parasitics -global_routing
    report_corners 5_1_grt_routed $corners


    # REPAIR ON ROUTED PARASITICS
    # The repaired nets are routed again after legalization, and their new routes can undo part of the repair
    # (one pass ended at 0.00 ns in the resizer and at -0.95 ns once rerouted), so up to three passes are made.
    # Long nets came out of detailed routing with up to half again the capacitance that the global routes gave
    # (banks/fanout4716 at 310 and 476 fF), so slew and capacitance are repaired with margin before every pass.
    # The long-wire rule stays with placement and the tree. On global routes it buffered 402 detoured nets in the
    # first pass of the d8a0cf4 run and 930 in all, where the slew and capacitance limits asked for 85.
    # A weak driver on a long net is where the extracted wires differ most from the global routes: an o21ai_1 left at
    # 1.1 ns of slew here reached 2.72 ns in the sign-off of commit ac4fc3f, over the Liberty's 2.51 ns. Repair in
    # this stage works to a flow-only slew limit well inside the Liberty's.
    set_max_transition $::env(ROUTE_MAX_SLEW) [current_design]
    for {set pass 1} {$pass <= 3} {incr pass} {
        repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose
        repair_timing \
            -setup_margin $::env(ROUTE_SETUP_MARGIN) \
            -hold_margin $::env(HOLD_SLACK_MARGIN) \
            -repair_tns 100 \
            -verbose
        # The router takes -allow_congestion from the start of an incremental route, not from its end
        global_route -start_incremental -allow_congestion
        detailed_placement
        global_route -end_incremental -allow_congestion -congestion_iterations 10 \
            -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_repair.rpt
        estimate_parasitics -global_routing
        report_corners 5_1_grt_pass_$pass $corners
        if {[slack_ns slow max] > $::env(ROUTE_SETUP_MARGIN) && [slack_ns fast min] > 0} break
    }

    # The last pass's new routes are checked once more. This incremental route is strict, and only if it ends with
    # overflow (GRT-0232) is every net routed again, which must then end without overflow. A region adjustment
    # over the curve-table channel was tried for this and dropped: it raised Metal3's resource from 0.29 to 8.9
    # million in the router's report.
    global_route -start_incremental
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose

    # MACRO PIN DIODES
    # Placed after the last repair that can buffer a net, so that each diode stays on the net of its pin
    puts "macro pin diodes added: [place_macro_diodes $::env(MACRO_DIODE_REACH) macro_diode]"
    check_macro_diodes $::env(MACRO_DIODE_REACH)
    if {[catch {global_route -end_incremental} message]} {
        puts "incremental route ended with overflow ($message), so every net is routed again"
        global_route \
            -congestion_iterations 50 \
            -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_final.rpt \
            -verbose
    }
    estimate_parasitics -global_routing

    # ANTENNAS
    repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 20
    check_placement -verbose
    check_antennas -report_file $::env(REPORT_DIR)/5_1_antennas.rpt

    estimate_parasitics -global_routing
    report_corners 5_1_grt $corners
    report_design_area
    write_stage 5_1_grt
}

# DETAILED ROUTE
proc detailed_step {} {
    global corners
    load_stage $::env(FLOW_DIR)/5_1_grt.odb $corners
    set arguments [list \
        -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt \
        -output_maze $::env(BACKEND_DIR)/5_2_maze.log \
        -drc_report_iter_step 5 \
        -verbose 1]
    detailed_route {*}$arguments

    # Each antenna round reroutes only the nets that got a diode.
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas $::env(ANTENNA_CELL)
        detailed_route {*}$arguments
    }
    check_antennas -report_file $::env(REPORT_DIR)/5_2_antennas.rpt
    if {![design_is_routed]} { error "unrouted nets remain after detailed routing" }

    report_design_area
    write_stage 5_2_route
}

switch $::env(ROUTE_STEP) {
    global { global_step }
    detailed { detailed_step }
    default { error "ROUTE_STEP must be global or detailed" }
}
