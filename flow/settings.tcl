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

# Floorplan
# The outline is 4:1. Sizes are multiples of the 0.48 um site and 3.78 um row.
set die_height 1315.44
set die_width [expr {4 * $die_height}]
set core_margin_x 10.08
set core_margin_y 11.34
set row_site CoreSite

# Macro rows
# Banks stand upright in pairs along the north edge, pin edges facing a shared
# channel. The peak-list macros stand upright as well, pin edges facing the centre
# channel under the link pins, which takes whatever width the pairs leave.
set channel_width 356.0
set edge_gap 10.0
set pair_gap 20.0
set bank_halo 10.0
set peak_halo 10.0

# Regions for the density report (south band, pair channels, centre)
set region_limit_pct 60.0

# Pins
set pin_layers {Metal2 Metal4}
set pin_depth 1.0
set adc_pin_pitch 9.6
set centre_pin_pitch 4.8
set link_pin_pitch 1.92

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# Power grid
set rail_width 0.44
set top1_width 3.2
set top1_pitch 75.6
set top1_offset 20.0
# Metal5 straps, one a net every 26 rows, VSS on the third rail and VDD 13 rows
# above it. They stay under 1.4 um, above which a via needs two cuts.
set metal5_width 1.2
set metal5_pitch [expr {26 * 3.78}]
set metal5_offset [expr {2 * 3.78}]
set metal5_via_pitch 9.6

# Scan
set core_chains 32
set link_chains 2
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Placement
set place_density 0.60
set place_seed 1

