# Scan chains of the slice stitched again so that each chain visits the clock taps one after another

# The chains are stitched by location at global placement, before the taps exist, so a chain crossed
# between taps 294 times in run 57, and each such hop is a hold path between leaves that differ by up to
# about 95 ps at FF. Within a chain the flops are grouped by tap, in the order in which the chain first
# meets each tap, and keep their order inside a group. The first and last flops keep their places, so the
# chain's ends at its ports are unchanged. Sourced at the end of the slice's pre-tree hook, once every top
# clock pin hangs on a tap. The hook runs inside a procedure, so shared state lives in the global namespace.

set ::scan_order_taps [dict create]
set ::scan_order_crossings {}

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
proc scan_order_tap {inst} {
  set path {}
  set tap none
  while {$inst ne "NULL"} {
    set name [$inst getName]
    if {[dict exists $::scan_order_taps $name]} {
      set tap [dict get $::scan_order_taps $name]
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
    dict set ::scan_order_taps $name $tap
  }
  return $tap
}

proc scan_order_flop_tap {inst} {
  return [scan_order_tap [scan_order_driver [[$inst findITerm CLK] getNet]]]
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

set block [ord::get_db_block]
set chains 0
set crossings_before 0
set crossings_after 0
set wire_before 0
set wire_after 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  # Ports without a head buffer feed the banks' chains.
  set head [$block findInst scan_in_buffer_$index]
  if {$head eq "NULL"} continue

  # Chain as stitched
  # Each flop keeps the net that fed its successor's SI, its tail, so that buffers on the way stay in use.
  # The walk ends at the first scan input that is not a top scan flop's.
  set flops {}
  set net [[$head findITerm Y] getNet]
  while {[set scan_input [scan_order_next $net]] ne "NULL"} {
    set inst [$scan_input getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} break
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] < 3} continue
  incr chains

  # Tails
  set tail [dict create]
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    set successor [lindex $flops [expr {$position + 1}]]
    dict set tail [lindex $flops $position] [[$successor findITerm SI] getNet]
  }

  # Groups by tap
  set last [lindex $flops end]
  set groups [dict create]
  set previous ""
  foreach inst $flops {
    set tap [scan_order_flop_tap $inst]
    if {$tap eq "none"} {
      utl::error FLW 960 "[$inst getName] hangs on no clock tap"
    }
    if {$previous ne "" && $tap ne $previous} {
      incr crossings_before
      lappend ::scan_order_crossings [string map {\\ {}} "[$inst getName]/SI"]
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
    [$inst findITerm SI] disconnect
  }
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [dict get $new_input $inst]
  }

  # Crossings and wire
  set previous ""
  set previous_inst ""
  foreach inst $order {
    set tap [scan_order_flop_tap $inst]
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
if {$chains == 0} {
  utl::error FLW 961 "no scan chain found to order by clock tap"
}
set units [$block getDbUnitsPerMicron]
puts [format "Scan order: %d chains, %d tap crossings before, %d after, %.0f um between flops before, %.0f um after" \
  $chains $crossings_before $crossings_after [expr {double($wire_before) / $units}] \
  [expr {double($wire_after) / $units}]]
