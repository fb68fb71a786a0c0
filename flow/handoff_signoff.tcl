# The sign-off constraints on the hand-off netlist and parasitics: mean clock arrival and port slacks
source [file dirname [info script]]/handoff_session.tcl
read_views
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
source $::env(HANDOFF_SIGNOFF_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(HANDOFF_ARRIVAL).tmp w]
foreach clock {pclk hclk} {
    puts $out "arrival $clock [format %.4f [mean_clock_arrival $clock]]"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set latency [dict values [dict get [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1] $clock]]
    puts $out "reference $clock [string map {" " _} $label] [format %.4f [sta::time_sta_ui $latency]]"
}
close $out
file rename -force $::env(HANDOFF_ARRIVAL).tmp $::env(HANDOFF_ARRIVAL)

write_port_slacks $::env(HANDOFF_SIGNOFF_SLACKS)
