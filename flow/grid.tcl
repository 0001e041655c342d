# Power grid

# Join supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, Metal5 straps, TopMetal1 straps
# Each Metal5 strap lies on a rail of its own net, so the neighbouring rails keep
# room for their via stacks to TopMetal1 (PDN-0179 with straps between rails).
# The strap joins its rail through single-cut stacks every 9.6 um, because one
# via array along the whole rail would wall off Metal2 to Metal4 under it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr {$metal5_pitch / 2.0 - $metal5_width}] -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
  -offset $top1_offset
add_pdn_connect -grid core -layers {Metal1 Metal5} \
  -split_cuts [list Metal2 $metal5_via_pitch Metal3 $metal5_via_pitch Metal4 $metal5_via_pitch]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Upright macros: their Metal4 supply pins run east-west
# TopMetal1 straps cross them, joined by stacked vias.
define_pdn_grid -name macros -macro -cells [list $bank_macro $peak_macro] -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary -halo [list $edge_halo $edge_halo]
add_pdn_connect -grid macros -layers {Metal4 TopMetal1}

pdngen
