# Kit and design views

source [file dirname [info script]]/settings.tcl
source $flow_root/tools/hooks.tcl
set_thread_count $thread_count

# Read the technology, cells and macros
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Read both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
