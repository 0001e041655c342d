# Slew and load limits

# Read every pin's slew and load against its limit at both corners, keeping the nearer one
proc read_limits {file} {
  set files {}
  foreach corner {slow fast} {
    report_check_types -max_slew -max_capacitance -corner $corner -max_count 1000000 -digits 4 > $file.$corner
    lappend files $file.$corner
  }
  return [parse_limits $files]
}

# Read limit reports as written, keeping each pin's nearer approach to its limit
proc parse_limits {files} {
  set table [dict create]
  foreach file $files {
    set kind ""
    set report [open $file]
    foreach line [split [read $report] "\n"] {
      if {[string match "max slew*" $line]} {
        set kind slew
      } elseif {[string match "max capacitance*" $line]} {
        set kind load
      }
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 5 || ![string match "(*)" [lindex $fields 4]]} continue
      lassign $fields name limit value
      set key [list $name $kind]
      set ratio [expr {$value / $limit}]
      if {![dict exists $table $key] || $ratio > [lindex [dict get $table $key] 2]} {
        dict set table $key [list $value $limit $ratio]
      }
    }
    close $report
  }
  return $table
}

# Give a driver's load and the worst slew on its net, each with its limit
proc net_figures {table driver} {
  set load 0.0
  set load_limit 0.0
  if {[dict exists $table [list $driver load]]} {
    lassign [dict get $table [list $driver load]] load load_limit
  }
  set slew 0.0
  set slew_limit 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver]]] {
    set key [list [get_full_name $pin] slew]
    if {[dict exists $table $key] && [lindex [dict get $table $key] 2] > $slew / max($slew_limit, 1e-9)} {
      lassign [dict get $table $key] slew slew_limit
    }
  }
  format "load %5.1f fF of %4.0f, slew %.3f ns of %.3f" \
    [expr {$load * 1000}] [expr {$load_limit * 1000}] $slew $slew_limit
}

# List the drivers of every pin whose slew or load, scaled as sign-off extracts, passes the share
proc drivers_near_limits {table scale share} {
  set drivers {}
  dict for {key entry} $table {
    lassign $key name kind
    if {[lindex $entry 2] * $scale <= $share} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: port $name is near its $kind limit and is left to the chip"
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      puts "eco: $name is near its $kind limit and is driven by a port"
      continue
    }
    set driver [get_full_name $driver]
    if {$driver ni $drivers} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# Give the next larger cell of the same function, or nothing
proc larger_cell {cell} {
  global dont_use_cells
  if {![regexp {^(.*_)(\d+)$} $cell -> stem size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    set candidate $stem$bigger
    if {$bigger <= $size || [get_lib_cells -quiet */$candidate] eq ""} continue
    set kept_out 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $candidate]} {
        set kept_out 1
      }
    }
    if {!$kept_out} {
      return $candidate
    }
  }
  return ""
}
