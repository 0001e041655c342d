# Power grid

# Join supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 straps
# Metal5 straps over the rows left rails without vias (PDN-0179), so the grid has none.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
  -offset $top1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Upright macros: their Metal4 supply pins run east-west
# TopMetal1 straps cross them, joined by stacked vias.
define_pdn_grid -name macros -macro -cells [list $bank_macro $peak_macro] -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary -halo [list $bank_halo $bank_halo]
add_pdn_connect -grid macros -layers {Metal4 TopMetal1}

pdngen
