# Layout picture

source [file dirname [info script]]/settings.tcl

# Read the views and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw the layout
save_image -width $::env(IMAGE_WIDTH) $::env(LAYOUT_PNG)
puts "picture: wrote $::env(LAYOUT_PNG)"
