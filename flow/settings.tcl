# Flow settings

set design_top event_processor
set flow_root [file normalize [file dirname [info script]]/..]
set thread_count 8

# Kit views
# The platform's technology LEF and Liberty are the ones that sign-off reads, so
# the grid's via rules and the flow's timing match it. The platform has no
# two-port macro, which comes from the kit.
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
set bank_macro RM_IHPSG13_2P_1024x32_c2_bm_bist
set peak_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_lefs [list \
  $kit_ref/sg13g2_sram/lef/$bank_macro.lef \
  $platform_lef/$peak_macro.lef]
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set slow_libs [list \
  $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_sram/lib/${bank_macro}_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_sram/lib/${peak_macro}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_ref/sg13g2_sram/lib/${bank_macro}_fast_1p32V_m55C.lib \
  $kit_ref/sg13g2_sram/lib/${peak_macro}_fast_1p32V_m55C.lib]
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Cells kept out of every stage
# The tri-state, hold, probe and latch cells have no use in this block, and the
# plain clock gate would bypass the wrapper that carries the test enable.
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
}

# Cells that only synthesis must not pick
# Scan flops are swapped in after the floorplan, and delay cells are left to hold repair.
set synth_dont_use {sg13g2_sdf* sg13g2_dlygate*}

# Modules whose cells are placed by name
set placed_modules {bank_queue bank_update}

# Layout settings, kept apart so that synthesis does not depend on them
source [file dirname [info script]]/layout_settings.tcl
