# Clock pins over the slew limit and the last hold misses of the slice, on the slew round's extraction

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
set output $::env(HOLD_OUTPUT)
file mkdir $output

# Routed database and its extraction
read_db $::env(PINS_DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PINS_SPEF)
}

# Constraints as in the hold round
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "Clock pins %s, %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
report_corners before
report_checks -path_delay min -format end -group_path_count 10 -digits 1

# Cells as they stand
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Incremental route, opened before the first edit
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Leaves of the tree
# A leaf is the net of a buffer or clock gate copy that drives register clock pins. Its mean arrival is
# taken at the latest corner over its pins under the slew limit, which is where the balance put them.
# Macro and bank clock pins are left to their own trees.
set limit $::env(CLOCK_PIN_SLEW)
set leaves [dict create]
set far_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} continue
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} continue
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {$arrival eq "" || ![string is double -strict $slew]} continue
  if {$slew > $limit} {
    lappend far_pins [list $pin $slew]
  } else {
    dict lappend leaves [$net getName] $arrival
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc leaf_key {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return "gate [[[$inst findITerm ENA] getNet] getName]"
      }
      return buffer
    }
  }
  return ""
}

# Clock pins over the limit
# Sign-off holds register clock pins to 60 ps of slew at TT. On run 95 two registers of the tag pipeline
# stood 34 um from their leaf across the macro row, and their wire read 94.1 ps at TT and 98.1 ps at SS
# and clocked them 29 ps after the leaf's other pins. Such a pin moves to the nearest leaf of its own kind
# (a buffer, or a copy of its own clock gate) that drives fewer than CLOCK_SINK_LEAF_LIMIT pins, whose pins
# arrive within CLOCK_SINK_TOLERANCE ps of its own leaf's other pins, and that stands within
# CLOCK_SINK_REACH um of it. The slew is read at the latest corner, which is never below the typical one's
# on a wire like this.
set reach [expr {$::env(CLOCK_SINK_REACH) * $micron}]
set moved_pins 0
set clock_nets [dict create]
foreach far $far_pins {
  lassign $far pin slew
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set key [leaf_key $net]
  if {![dict exists $leaves [$net getName]]} {
    puts [format "Clock pins: %s at %.1f ps, its leaf has no pin under the limit, left" [get_full_name $pin] $slew]
    continue
  }
  set own [mean [dict get $leaves [$net getName]]]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance $reach
  dict for {name times} $leaves {
    if {$name eq [$net getName] || [llength $times] >= $::env(CLOCK_SINK_LEAF_LIMIT)} continue
    if {abs([mean $times] - $own) > $::env(CLOCK_SINK_TOLERANCE)} continue
    set other [$block findNet $name]
    if {[leaf_key $other] ne $key} continue
    foreach candidate [$other getITerms] {
      if {[$candidate isOutputSignal]} {
        lassign [$candidate getAvgXY] found other_x other_y
      }
    }
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts [format "Clock pins: %s at %.1f ps, no leaf within reach, left" [get_full_name $pin] $slew]
    continue
  }
  puts [format "Clock pins: %s at %.1f ps from %s to %s, %.1f um away, %.1f ps against %.1f ps" \
    [get_full_name $pin] $slew [$net getName] [$best getName] [expr {$best_distance / double($micron)}] \
    [mean [dict get $leaves [$best getName]]] $own]
  dict set clock_nets [$net getName] $net
  dict set clock_nets [$best getName] $best
  $iterm disconnect
  $iterm connect $best
  dict lappend leaves [$best getName] $own
  incr moved_pins
}
puts "Clock pins: $moved_pins pins moved to another leaf"
report_corners "after the clock pins"

# Delay buffers on the extracted timing, as in the hold round
# The moved pins' nets lose their extracted parasitics and are timed without wire until the extraction
# at the end.
set target $::env(HOLD_TARGET)
set added 0
for {set pass 0} {$pass < 6} {incr pass} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $target] {
    if {![[$end pin] is_top_level_port]} {
      lappend pins [get_full_name [$end pin]]
    }
  }
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < 40} continue
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name last_hold \
      -net_name last_hold -location [list $x $y]
    incr count
  }
  puts "Clock pins: hold pass $pass, [llength $pins] pins under $target ps, $count buffers"
  incr added $count
  if {$count == 0} break
}
report_corners "after the buffers"

# Legalizing only the new cells
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells [get_cells [$inst getName]]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances $new_cells -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of the new and moved cells and of the moved clock pins
set touched $clock_nets
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [$inst getLocation]} continue
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "Clock pins: $added buffers added, $moved cells moved, [dict size $touched] nets to route again"

# Incremental route of the touched nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
source $::env(FLOW_DIR)/route_markers.tcl
route_with_access_retry $::env(REPORTS_DIR)/clock_pins_route_drc.rpt "Clock pins"

# Database as routed, for the session that routes its markers again and extracts it
write_db $output/routed.odb
