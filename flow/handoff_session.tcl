# Worst slack at every endpoint of a port path, in both directions and for setup and hold
proc write_port_slacks {table} {
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {pclk hclk}} { lappend data_inputs $port }
    }
    file delete -force $table.tmp
    foreach side {max min} {
        foreach {direction ports} [list from $data_inputs to [all_outputs]] {
            set out [open $table.tmp a]
            puts $out "SECTION $side $direction"
            close $out
            report_checks -path_delay $side -$direction $ports -group_path_count 100000 -endpoint_path_count 1 \
                -format end -digits 4 >> $table.tmp
        }
    }
    set out [open $table.tmp a]
    puts $out "END"
    close $out
    file rename -force $table.tmp $table
}

proc read_views {} {
    foreach library $::env(HANDOFF_LIBERTY) { read_liberty $library }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design unimak_cse
}
