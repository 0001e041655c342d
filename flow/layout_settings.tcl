# Layout settings

# Floorplan
# The outline is 4:1. Sizes are multiples of the 0.48 um site and 3.78 um row:
# 334 rows of die, two-row margins north and south, give 5050.08 x 1262.52 um.
# The 28-site margins east and west bring the core less the macros to 56%.
set die_height 1262.52
set die_width [expr {4 * $die_height}]
set core_margin_x 13.44
set core_margin_y 7.56

# Synthesized cell area at RTL freeze, in um2
# The outline holds this netlist of release 1.1 at 56% of the core less the
# macros. Later netlists are held to the outline and to the region densities.
set frozen_cell_area 2157617.3
set row_site CoreSite

# Macro rows
# Banks stand upright in pairs along the north edge, pin edges facing a shared
# channel. The peak-list macros stand upright as well, pin edges facing the centre
# channel under the link pins, which takes whatever width the pairs leave. Edges
# without pins abut their neighbours across a narrow gap.
set channel_width 328.0
set edge_gap 0.0
set pair_gap 4.8
set pin_halo 6.0
set edge_halo 1.92

# The peak-list macros' wells reach their outer edges, where the south band's
# rows run beside them. A cell 1.92 um away left 1.68 um of p-well between the
# two n-wells, under the 1.8 um of the kit's NW.b1.
set peak_edge_halo 3.84

# Strip of the south band under each pair that its bank logic may use
set strip_height 45.36

# Tie cells shared by nearby pins
# The tie's load stays within the cell library's fanout limit of 8, and the
# pins that share one lie within one bucket of the given size.
set tie_fanout 8
set tie_bucket {28.8 15.12}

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
set place_density 0.75
set place_seed 1

