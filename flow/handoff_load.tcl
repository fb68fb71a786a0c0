# A chip timing session with only the views and the kit
source [file dirname [info script]]/handoff_session.tcl
read_views

puts "HANDOFF READ_SDC"
read_sdc $::env(HANDOFF_SDC)
puts "HANDOFF CHECK_SETUP"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -no_output_delay -loops \
    -generated_clocks
puts "HANDOFF END"

read_spef $::env(HANDOFF_SPEF)
write_port_slacks $::env(HANDOFF_SLACKS)
