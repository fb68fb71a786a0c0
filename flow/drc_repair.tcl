# DRC REPAIR ROUND
# DRC_STEP=stream writes the DEF and GDS of DRC_INPUT for the kit's metal and via rules. DRC_STEP=repair takes the
# nets listed in DRC_NETS off their wires and routes them again, then writes DRC_OUTPUT. The detailed router's own
# checker accepts some shapes that the kit's deck refuses: a 5 nm jog beside a via enclosure on
# g_lane[1].lane/_2221_ left a Metal2 corner 0.2099 um from another (M2.b, 0.21 um) in the sign-off of e61b337.
source [file dirname [info script]]/backend.tcl

set corners {slow fast}
set work $::env(DRC_WORK)

switch $::env(DRC_STEP) {
    stream {
        read_db $::env(FLOW_DIR)/$::env(DRC_INPUT).odb
        # As in the final stage: fill cells are in the GDS, obstructions are not
        filler_placement $::env(FILL_CELLS)
        foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
        write_def $work/$::env(DRC_INPUT).def
        stream_gds $work/$::env(DRC_INPUT).def $work/$::env(DRC_INPUT).gds
    }
    repair {
        load_stage $::env(FLOW_DIR)/$::env(DRC_INPUT).odb $corners
        set block [ord::get_db_block]
        set file [open $::env(DRC_NETS)]
        set names [split [string trim [read $file]] "\n"]
        close $file
        global_route -start_incremental -allow_congestion
        set count 0
        foreach name $names {
            if {$name eq ""} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "DRC repair: no net $name in $::env(DRC_INPUT)" }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            incr count
        }
        puts "DRC repair: nets routed again: $count"
        global_route -end_incremental -allow_congestion -congestion_iterations 10 \
            -congestion_report_file $::env(REPORT_DIR)/$::env(DRC_OUTPUT)_congestion.rpt
        set arguments [list -output_drc $::env(REPORT_DIR)/$::env(DRC_OUTPUT)_drc.rpt -verbose 1]
        detailed_route {*}$arguments
        for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
            repair_antennas $::env(ANTENNA_CELL) -allow_congestion
            detailed_route {*}$arguments
        }
        if {![design_is_routed]} { error "unrouted nets remain after the DRC repair" }
        estimate_parasitics -placement
        report_corners $::env(DRC_OUTPUT) $corners
        write_stage $::env(DRC_OUTPUT)
    }
    default { error "DRC_STEP must be stream or repair" }
}
