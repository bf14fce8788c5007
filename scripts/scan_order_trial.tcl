# Scan chains of a slice after its tree, stitched again by clock tap, with hold timed before and after

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(TRIAL_DATABASE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints as in the hold round
set ::clock_tree_built 1
read_sdc constraints/llc_slice_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

proc report_trial {label} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set count [llength [find_timing_paths -path_delay min -scene $scene -group_path_count 20000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts [format "Scan order trial, %s, %s: hold %.1f ps (total %.1f ps, %d endpoints)" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}] \
      $count]
  }
}
report_trial "as stitched"

# Hold slack of every scan input as stitched
# slack_min is the worst over the corners read.
set scan_slack [dict create]
foreach pin [get_pins -hierarchical */SI] {
  dict set scan_slack [get_full_name $pin] [get_property $pin slack_min]
}
set crossing_pins {}

set block [ord::get_db_block]

proc scan_order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Tap of a register
# Walk up the clock from its CLK pin through buffers and clock gates to one of the taps.
set tap_of_inst [dict create]
proc scan_order_tap {inst} {
  global tap_of_inst
  set path {}
  set tap none
  while {$inst ne "NULL"} {
    set name [$inst getName]
    if {[dict exists $tap_of_inst $name]} {
      set tap [dict get $tap_of_inst $name]
      break
    }
    if {[regexp {^clock_(west|middle|east)_tap$} $name -> tap]} break
    lappend path $name
    set clock_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set clock_net [$iterm getNet]
        break
      }
    }
    if {$clock_net eq "NULL"} break
    set inst [scan_order_driver $clock_net]
  }
  foreach name $path {
    dict set tap_of_inst $name $tap
  }
  return $tap
}

# Next scan input along a chain, through buffers
proc scan_order_next {net} {
  set frontier [list $net]
  for {set step 0} {$step < 20 && [llength $frontier]} {incr step} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend frontier [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return NULL
}

proc scan_order_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

set micron [$block getDbUnitsPerMicron]
set crossings_before 0
set crossings_after 0
set wire_before 0
set wire_after 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set head [$block findInst scan_in_buffer_$index]
  if {$head eq "NULL"} continue

  # Chain as stitched
  # Each flop keeps the net that fed its successor's SI, its tail, so that buffers on the way stay in use.
  set flops {}
  set net [[$head findITerm Y] getNet]
  while {[set scan_input [scan_order_next $net]] ne "NULL"} {
    set inst [$scan_input getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} break
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] < 3} continue

  # Tails
  set tail [dict create]
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    set successor [lindex $flops [expr {$position + 1}]]
    dict set tail [lindex $flops $position] [[$successor findITerm SI] getNet]
  }

  # Groups by tap, in the order the chain first meets them
  # The first and last flops keep their places, so the chain's ends at its ports are unchanged.
  set last [lindex $flops end]
  set groups [dict create]
  set previous ""
  foreach inst $flops {
    set tap [scan_order_tap [scan_order_driver [[$inst findITerm CLK] getNet]]]
    if {$previous ne "" && $tap ne $previous} {
      incr crossings_before
      lappend crossing_pins [string map {\\ {}} "[$inst getName]/SI"]
    }
    set previous $tap
    if {$inst ne $last} {
      dict lappend groups $tap $inst
    }
  }
  set order {}
  dict for {tap members} $groups {
    lappend order {*}$members
  }
  lappend order $last

  # Restitch
  # Each flop's SI takes the tail of its new predecessor.
  set new_input [dict create]
  for {set position 1} {$position < [llength $order]} {incr position} {
    dict set new_input [lindex $order $position] [dict get $tail [lindex $order [expr {$position - 1}]]]
  }
  foreach inst [lrange $order 1 end] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
  }
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [dict get $new_input $inst]
  }

  set previous ""
  set previous_inst ""
  foreach inst $order {
    set tap [scan_order_tap [scan_order_driver [[$inst findITerm CLK] getNet]]]
    if {$previous ne "" && $tap ne $previous} {
      incr crossings_after
    }
    if {$previous_inst ne ""} {
      incr wire_after [scan_order_distance $previous_inst $inst]
    }
    set previous $tap
    set previous_inst $inst
  }
  for {set position 1} {$position < [llength $flops]} {incr position} {
    incr wire_before [scan_order_distance [lindex $flops [expr {$position - 1}]] [lindex $flops $position]]
  }
}
puts [format "Scan order: %d tap crossings before, %d after; %.0f um between flops before, %.0f um after" \
  $crossings_before $crossings_after [expr {double($wire_before) / $micron}] [expr {double($wire_after) / $micron}]]

# Hops that crossed taps, as stitched
set slacks {}
foreach name $crossing_pins {
  if {![dict exists $scan_slack $name]} {
    error "no timing for $name"
  }
  lappend slacks [dict get $scan_slack $name]
}
set slacks [lsort -real $slacks]
set negative 0
foreach slack $slacks {
  if {$slack < 0} {
    incr negative
  }
}
puts [format "Scan order trial: %d hops crossed taps, %d of them under 0 ps of hold, lowest %.1f ps, median %.1f ps" \
  [llength $slacks] $negative [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]]]

report_trial "by tap"
