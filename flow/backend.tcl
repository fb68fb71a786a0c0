# CORNERS
# Slow and fast carry the extraction's spread on capacitance, as the sign-off timing does.
set corner_liberty {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_macro_liberty {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner_capacitance_scale {slow 1.12 typ 1.00 fast 0.88}

proc corner_libraries {corner} {
    set files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $::corner_liberty $corner].lib]
    foreach macro $::env(MACRO_NAMES) {
        lappend files $::env(SRAM_DIR)/lib/${macro}_[dict get $::corner_macro_liberty $corner].lib
    }
    return $files
}

proc read_corner_libraries {corners} {
    if {[llength $corners] == 1} {
        foreach file [corner_libraries $corners] { read_liberty $file }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libraries $corner] { read_liberty -corner $corner $file }
    }
}

# The platform's wire RC table is read line by line so that each corner gets its capacitance scale.
proc set_corner_rc {corners} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $file] \n]
    close $file
    foreach corner $corners {
        set scale [dict get $::corner_capacitance_scale $corner]
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
            set words [regexp -all -inline {\S+} $line]
            set index [lsearch -exact $words -capacitance]
            if {$index >= 0} {
                incr index
                lset words $index [expr {[lindex $words $index] * $scale}]
            }
            if {[llength $corners] > 1} { lappend words -corner $corner }
            {*}$words
        }
    }
}

# PARASITICS
# The platform's extraction rules are nominal. The corner files scale capacitance by the kit's spread,
# which is what the sign-off extraction applies, through the SPEF header's capacitance unit.
proc write_corner_spef {nominal target corner} {
    set scale [dict get $::corner_capacitance_scale $corner]
    set source [open $nominal]
    set sink [open $target w]
    while {[gets $source line] >= 0} {
        if {[regsub {^\*C_UNIT 1 PF} $line "*C_UNIT $scale PF" line]} {
            puts $sink $line
            break
        }
        puts $sink $line
    }
    fcopy $source $sink
    close $source
    close $sink
}

proc extract_corners {nominal corners} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $nominal
    foreach corner $corners {
        write_corner_spef $nominal [string map [list _typ.spef _$corner.spef] $nominal] $corner
    }
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival, so the SDC is read again whenever the tree changes.
# The flow leaves scan_en free so that shift paths get hold repair. Hand-off views hold it low as sign-off does.
proc read_func_sdc {{scan_enable_free 1} {tree_built 1}} {
    set ::clock_tree_built $tree_built
    set ::scan_enable_free $scan_enable_free
    uplevel #0 [list source $::env(FUNC_SDC)]
    if {$tree_built} { set_propagated_clock [all_clocks] }
}

# STAGE LOADING
proc load_stage {odb corners {tree_built 1}} {
    read_corner_libraries $corners
    read_db $odb
    read_func_sdc 1 $tree_built
    set_corner_rc $corners
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_dont_use $::env(DONT_USE_CELLS)
}

proc write_stage {name} {
    write_db $::env(FLOW_DIR)/$name.odb
    write_sdc -no_timestamp $::env(FLOW_DIR)/$name.sdc
}

# REPORTS
proc slack_ns {corner min_max} {
    return [format %.3f [expr {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e9}]]
}

proc tns_ns {corner min_max} {
    return [format %.2f [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $min_max] * 1e9}]]
}

proc report_paths {corners} {
    foreach corner $corners {
        report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 3
    }
    foreach corner $corners {
        report_clock_latency -scenes $corner -digits 3
        report_clock_skew -setup -scenes $corner -digits 3
        report_clock_skew -hold -scenes $corner -digits 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc report_corners {title corners} {
    foreach corner $corners {
        puts "$title $corner: setup WNS [slack_ns $corner max] TNS [tns_ns $corner max],\
            hold WNS [slack_ns $corner min] TNS [tns_ns $corner min]"
    }
    tee -quiet -file $::env(REPORT_DIR)/$title.rpt [list report_paths $corners]
}

proc library_buffer {cell_name} {
    set cell [lindex [get_lib_cells -quiet */$cell_name] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock]} { lappend found $inst }
    }
    return $found
}

# PICTURES
proc layout_picture {path heat_map} {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    if {$heat_map ne ""} { gui::set_display_controls "Heat Maps/$heat_map" visible true }
    save_image -width 2400 $path
}

proc save_layout_picture {name {heat_map ""}} {
    gui::show [list layout_picture $::env(REPORT_DIR)/$name.png $heat_map] false
}

# PORT REGISTERS
# Registers on paths to and from the ports that carry a budget, found from their ports by name. The scan ports count
# too, since the sign-off judges port skew at every register that a port reaches: the chain end
# sort/channel_fraction[1] drives scan_out[5] and stood 0.565 ns after the mean in the run of commit 9602349.
proc port_registers {} {
    set inputs [get_ports {pix_valid pix_data[*] pix_eol pix_eop ink_ready hsel haddr[*] htrans[*] hwrite hsize[*]
                           hwdata[*] hready scan_in[*]}]
    set outputs [get_ports {pix_ready ink_valid ink_data[*] ink_eol ink_eop hrdata[*] hreadyout hresp scan_out[*]}]
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} { dict set registers [get_full_name $cell] $cell }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} { dict set registers [get_full_name $cell] $cell }
    }
    return [dict values $registers]
}

proc register_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

proc mean_register_arrival {clock} {
    set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The tree builder balances each gated branch with a chain of delay buffers ahead of its clock gate. Where that
# makes a port register later than the mean arrival by more than the limit, the gate is moved up the chain past as
# many of its own delay buffers as the excess needs, and the buffers left without a load are removed.
proc pull_in_port_registers {limit reach} {
    set block [ord::get_db_block]
    set moved 0
    foreach clock {pclk hclk} {
        set mean [mean_register_arrival $clock]
        set clock_pins {}
        foreach pin [all_registers -clock $clock -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
        set late {}
        foreach cell [port_registers] {
            set pin [register_clock_pin $cell]
            if {$pin eq "" || ![dict exists $clock_pins [get_full_name $pin]]} continue
            set excess [expr {[get_property $pin arrival_max_rise] - $mean - $limit}]
            if {$excess > 0} { lappend late [list [get_full_name $pin] $excess] }
        }
        foreach entry [lsort -real -decreasing -index 1 $late] {
            lassign $entry pin_name excess
            set pin [get_pins $pin_name]
            set excess [expr {[get_property $pin arrival_max_rise] - $mean - $limit}]
            if {$excess <= 0} continue

            # Up the clock path to the first clock gate
            set net [[sta::sta_to_db_pin $pin] getNet]
            set gate ""
            while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
                set driver [[$net getFirstOutput] getInst]
                if {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]]} { set gate $driver; break }
                if {![library_buffer [[$driver getMaster] getName]]} break
                set net [[$driver findITerm A] getNet]
            }
            if {$gate eq ""} {
                puts "$pin_name is late by [format %.3f $excess] ns and has no clock gate ahead of it"
                continue
            }

            # Up the buffers ahead of the gate until the excess is saved, and never so far that the registers end
            # up early by more than the limit. The earlier net must have room for one more load and a driver close
            # enough to keep the gate's clock slew.
            set clock_iterm [$gate findITerm CLK]
            set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
            lassign [$gate getLocation] gate_x gate_y
            set net [$clock_iterm getNet]
            set target ""
            set passed 0
            while {[$net getFirstOutput] ne "NULL"} {
                set driver [[$net getFirstOutput] getInst]
                if {![library_buffer [[$driver getMaster] getName]]} break
                set saved [expr {$gate_arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
                set net [[$driver findITerm A] getNet]
                incr passed
                set source [$net getFirstOutput]
                if {$source eq "NULL"} break
                lassign [[$source getInst] getLocation] x y
                set loads [expr {[llength [$net getITerms]] - 1}]
                if {$saved > $excess + 2 * $limit} break
                if {$loads < 8 && abs($x - $gate_x) + abs($y - $gate_y) <= [ord::microns_to_dbu $reach]} {
                    set target $net
                    set target_passed $passed
                    if {$saved >= $excess} break
                }
            }
            if {$target eq ""} {
                puts "$pin_name is late by [format %.3f $excess] ns and its gate [$gate getName] has no earlier net in reach"
                continue
            }
            set passed $target_passed

            # The gate joins the earlier net, and buffers left without a load go
            set net [$clock_iterm getNet]
            $clock_iterm disconnect
            $clock_iterm connect $target
            while {$net ne $target && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                set driver [[$net getFirstOutput] getInst]
                set next [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                set net $next
            }
            puts "[$gate getName] moved past $passed delay buffers for $pin_name"
            incr moved
        }
    }
    return $moved
}

# GDS STREAM
# The technology file gets absolute LEF paths, since KLayout counts relative ones from the DEF's folder.
proc stream_gds {def gds_file} {
    set file [open $::env(PLATFORM_DIR)/sg13g2.lyt]
    set technology [read $file]
    close $file
    set lefs [list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
    set gds [list $::env(PLATFORM_DIR)/gds/sg13g2_stdcell.gds]
    foreach macro $::env(MACRO_NAMES) {
        lappend lefs $::env(SRAM_DIR)/lef/$macro.lef
        lappend gds $::env(SRAM_DIR)/gds/$macro.gds
    }
    set lef_entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" $lef}] ""]
    regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
    regsub {<map-file>.*?</map-file>|<map-file\s*/>} $technology "<map-file>$::env(PLATFORM_DIR)/sg13g2.map</map-file>" technology
    set file [open $::env(BACKEND_DIR)/klayout.lyt w]
    puts -nonewline $file $technology
    close $file

    # Bit-cell placeholders inside the SRAM views have no layout of their own.
    set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
    exec klayout -zz \
        -rd design_name=[[ord::get_db_block] getName] \
        -rd in_def=$def \
        -rd in_files=[join $gds " "] \
        -rd seal_file= \
        -rd out_file=$gds_file \
        -rd tech_file=$::env(BACKEND_DIR)/klayout.lyt \
        -rd layer_map=$::env(PLATFORM_DIR)/sg13g2.map \
        -r $::env(FLOW_HOME)/util/def2stream.py >& $::env(BACKEND_DIR)/[file rootname [file tail $gds_file]]_stream.log
}
