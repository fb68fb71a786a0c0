set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

proc read_views {} {
  define_corners slow fast
  read_liberty -corner slow $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $::sram_masters {
    read_liberty -corner slow $::sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $::sram_dir/lib/${master}_fast_1p32V_m55C.lib
  }
}

# Repair keeps to the cells that synthesis may use, so every flop stays sg13g2_sdfrbp_1 and the clock gates stay as placed
proc read_constraints {} {
  read_sdc $::project_root/constraints/unimak_cse.sdc
  source $::platform_dir/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
}

proc open_stage {name} {
  read_views
  read_db $::build_dir/$name.odb
  read_constraints
  set_routing_layers -signal Metal2-Metal5
}

proc save_stage {name} {
  file mkdir $::build_dir/reports
  write_db $::build_dir/$name.odb
  puts "saved $::build_dir/$name.odb"
}

proc report_file {name} {
  return $::build_dir/reports/$name
}
