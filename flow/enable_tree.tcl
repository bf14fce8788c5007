# Balanced enable trees for clock gates whose enable misses setup

# Location of a pin's cell in microns
proc enable_tree_location {name} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
  set box [$inst getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc enable_tree_is_buffer {inst} {
  return [regexp {^BUFx} [get_property $inst ref_name]]
}

# Output pin that drives a net, or nothing for a port
proc enable_tree_driver {net} {
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

# The net above a pin's chain of buffers
proc enable_tree_root {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [enable_tree_driver $net]
    if {$driver eq "" || ![enable_tree_is_buffer [get_cells -of_objects $driver]]} {
      return $net
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
}

# Buffers under a net, and the other pins that they reach
proc enable_tree_parts {net} {
  set buffers {}
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      if {[enable_tree_is_buffer $inst]} {
        lappend buffers [get_full_name $inst]
        lappend nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      } else {
        lappend leaves [get_full_name $load]
      }
    }
  }
  return [list $buffers $leaves]
}

# Halves of a set of pins, split at the median of the longer side of their box
proc enable_tree_halves {pins} {
  set points {}
  foreach name $pins {
    lappend points [list $name {*}[enable_tree_location $name]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# A buffer at a given place or at the centre of a set of pins, driving them; returns its input pin
proc enable_tree_buffer {pins cell {location {}}} {
  if {$location eq {}} {
    set x 0.0
    set y 0.0
    foreach name $pins {
      lassign [enable_tree_location $name] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength $pins]
    set location [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location -buffer_name enable_tree \
    -net_name enable_tree
  set buffer [get_cells -of_objects [enable_tree_driver [get_nets -of_objects [get_pins [lindex $pins 0]]]]]
  return [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
}

# Tree under a set of pins, leaves first; returns the input pin of its top buffer
# The top buffer stands at the driver, since a weak gate cannot drive the long wire to the centre.
proc enable_tree_build {pins fanout cell {location {}}} {
  if {[llength $pins] > $fanout} {
    set pins [lmap half [enable_tree_halves $pins] {enable_tree_build $half $fanout $cell}]
  }
  return [enable_tree_buffer $pins $cell $location]
}

# Every enable net with a late clock gate pin is rebuilt once. Its other pins move onto the net of the first
# non-buffer driver, the chain's buffers and nets are deleted, and the tree then takes those pins.
# remove_buffers is not used, because merging the nets of a routed buffer stops the incremental global route
# with GRT-0703 (no segment at the pin).
proc enable_trees {margin fanout cell} {
  set roots [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [$end pin]
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "ENA"} continue
    set root [enable_tree_root $pin]
    set driver [enable_tree_driver $root]
    if {$driver eq ""} continue
    dict set roots [get_full_name $driver] [get_full_name $pin]
  }

  dict for {driver late} $roots {
    set root [get_nets -of_objects [get_pins $driver]]
    lassign [enable_tree_parts $root] buffers leaves
    set slack [get_property [get_pins $late] slack_max]

    # Pins onto the root net
    foreach name $leaves {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      if {[get_full_name $net] ne [get_full_name $root]} {
        disconnect_pin $net $pin
        connect_pin $root $pin
      }
    }

    # Chain buffers and their nets
    foreach name $buffers {
      set output [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
      delete_instance [get_cells $name]
      delete_net $output
    }

    set loads [llength [get_pins -of_objects $root -filter "direction == input"]]
    if {$loads != [llength $leaves]} {
      error "Enable trees: $driver drives $loads pins after its buffers were deleted, where [llength $leaves] were expected"
    }
    enable_tree_build $leaves $fanout $cell [enable_tree_location $driver]
    puts [format "Enable trees: %s, %d buffers removed, %d pins under a new tree, %s from %.1f ps to %.1f ps without its wires" \
      $driver [llength $buffers] [llength $leaves] $late $slack [get_property [get_pins $late] slack_max]]
  }
  return [dict size $roots]
}
