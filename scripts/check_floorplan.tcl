# Floorplan and scan targets of a placed level (CHECK_LEVEL, CHECK_DATABASE) and of its flow settings

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}
set notes {}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc setting {file name} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    error "$name is not set in $file"
  }
  return $value
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Routing layers
set config flow/$level.mk
set limits signoff/$level.limits.toml
regexp {top_layer\s*=\s*"(\w+)"} [read [open $limits]] -> top_layer
if {[setting $config MAX_ROUTING_LAYER] ne $top_layer} {
  lappend failures "flow routes signals up to [setting $config MAX_ROUTING_LAYER], the limit is $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}

# Keep-outs
# No placement row may come within the halo of a macro. Rows start on a grid of one row height, so an overlap
# of less than a row is rounding and not a fault.
set halo [expr {round([setting flow/common.mk MACRO_ROWS_HALO_X] * $units)}]
foreach inst $macros {
  set keep [$inst getBBox]
  set entering 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap_x [expr {min([$box xMax], [$keep xMax] + $halo) - max([$box xMin], [$keep xMin] - $halo)}]
    set overlap_y [expr {min([$box yMax], [$keep yMax] + $halo) - max([$box yMin], [$keep yMin] - $halo)}]
    if {min($overlap_x, $overlap_y) >= [$box dy]} {
      incr entering
    }
  }
  if {$entering} {
    lappend failures "$entering rows enter the keep-out of [$inst getName]"
  }
}

# Pin sides
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc centre_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan
# Every flop must be a scan flop with its enable on scan_en. Once stitched, each chain holds at most 1,500
# flops and the chains of a level are within 10% of each other.
# The port's net reaches the flops through the buffers that placement adds.
proc port_behind {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops {}
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    lappend failures "flop [$inst getName] ($name) is not a scan flop"
  } elseif {[string match SDFH* $name]} {
    lappend scan_flops $inst
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enable_nets $net]} {
      dict set enable_nets $net [port_behind $net]
    }
    if {[dict get $enable_nets $net] ne "scan_en"} {
      lappend failures "scan flop [$inst getName] has its enable off scan_en"
    }
  }
}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} continue
  set length 0
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    set through "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        incr length
        set next [[$inst findITerm QN] getNet]
        break
      }
      # Hold buffers and inverters may sit between two flops of a chain
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set through [$output getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      set next $through
    }
    set net $next
    if {$length > [llength $scan_flops]} break
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest == 0} {
  lappend notes "[llength $scan_flops] scan flops, chains not stitched yet"
} else {
  foreach length $lengths {
    if {$length > 1500} {
      lappend failures "a chain holds $length flops"
    }
  }
  if {$longest > 1.1 * $shortest} {
    lappend failures "chains hold $shortest to $longest flops, more than 10% apart"
  }
  lappend notes "[llength $lengths] chains of $shortest to $longest flops"
}

# Level targets
if {$level eq "llc_bank"} {

  # Utilization
  # The plan sizes the bank core for 54% of standard-cell and macro area at global placement.
  set target [setting $config BANK_UTILIZATION]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  lappend notes [format "utilization %.1f%%, cells %.0f um2, macros %.0f um2, core %.0f um2" \
    $utilization $cell_area $macro_area $core_area]
  if {abs($utilization - $target) > 1.0} {
    lappend failures [format "utilization is %.1f%%, the target is %s%% within 1 point" $utilization $target]
  }

  # Data pairs back to back along the south edge, the back-pointer macro lying in the middle of the band
  set data {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 { lappend data $inst }
      fakeregfile_64x64 { set pointer $inst }
    }
  }
  set data [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $data]
  foreach {west east} $data {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend failures "pair [$west getName], [$east getName] is [$west getOrient] and [$east getOrient], not MY and R0"
    }
    foreach inst [list $west $east] {
      if {[[$inst getBBox] yMin] - [$core yMin] > $units} {
        lappend failures "data macro [$inst getName] stands off the south edge of the core"
      }
    }
  }
  if {[$pointer getOrient] ne "R90"} {
    lappend failures "back-pointer macro is [$pointer getOrient], not lying R90"
  }
  set pointer_box [$pointer getBBox]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  if {abs(([$pointer_box xMin] + [$pointer_box xMax]) / 2 - $middle) > 5 * $units ||
      [$core yMax] - [$pointer_box yMax] > $units} {
    lappend failures "back-pointer macro is not at the middle of the pin edge"
  }

  # Pins on the north edge within the middle 60%, clk at the centre
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [centre_of $bterm] x y
    if {[edge_of $bterm] ne "north" || $x < [$die xMin] + 0.2 * [$die dx] || $x > [$die xMin] + 0.8 * [$die dx]} {
      lappend failures "pin [$bterm getName] is outside the middle 60% of the north edge"
    }
  }
  lassign [centre_of [$block findBTerm clk]] x y
  if {abs($x - $middle) > 2 * $units} {
    lappend failures "clk is [format %.1f [um [expr {$x - $middle}]]] um off the middle of the pin edge"
  }

} else {

  # Banks in two rows, the north ones mirrored, with a channel of at most 12 um
  foreach inst $macros {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
      llc_bank { set bank($name) $inst }
      fakeram7_256x34 - fakeregfile_128x64 { lappend memories $inst }
    }
  }
  foreach name {u_bank0 u_bank2} {
    if {[$bank($name) getOrient] ne "R0"} {
      lappend failures "$name is [$bank($name) getOrient], not R0"
    }
  }
  foreach name {u_bank1 u_bank3} {
    if {[$bank($name) getOrient] ne "MX"} {
      lappend failures "$name is [$bank($name) getOrient], not mirrored about x"
    }
  }
  foreach {west east} {u_bank0 u_bank2 u_bank1 u_bank3} {
    set channel [um [expr {[[$bank($east) getBBox] xMin] - [[$bank($west) getBBox] xMax]}]]
    if {$channel > 12.0 || $channel < 0} {
      lappend failures [format "channel between %s and %s is %.2f um" $west $east $channel]
    }
  }
  set spine_bottom [[$bank(u_bank0) getBBox] yMax]
  set spine_top [[$bank(u_bank1) getBBox] yMin]

  # Tag and state macros lying in the middle third, pins towards the spine's middle
  foreach inst $memories {
    set box [$inst getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set expected [expr {$centre_y < ($spine_bottom + $spine_top) / 2 ? "R270" : "R90"}]
    if {[$inst getOrient] ne $expected} {
      lappend failures "[$inst getName] is [$inst getOrient], not $expected"
    }
    if {[$box xMin] < [$die xMin] + [$die dx] / 3 - 20 * $units || [$box xMax] > [$die xMin] + 2 * [$die dx] / 3 + 20 * $units} {
      lappend failures "[$inst getName] leaves the middle third of the spine"
    }
  }

  # Pins: request, response, reset and scan west, memory east, clk south-west on M7
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
    set side [expr {[string match mem_* $name] ? "east" : "west"}]
    lassign [centre_of $bterm] x y
    if {[edge_of $bterm] ne $side || $y < $spine_bottom || $y > $spine_top} {
      lappend failures "pin $name is not on the spine's $side edge"
    }
  }
  set clock [$block findBTerm clk]
  lassign [centre_of $clock] x y
  set layer [[lindex [[lindex [$clock getBPins] 0] getBoxes] 0] getTechLayer]
  if {[edge_of $clock] ne "south" || $x > [[$bank(u_bank0) getBBox] xMin] + 0.25 * [[$bank(u_bank0) getBBox] getDX] || [$layer getName] ne "M7"} {
    lappend failures "clk is not at the south-west corner on M7"
  }
}

foreach note $notes {
  puts "Floorplan: $note"
}
foreach failure [lrange $failures 0 29] {
  puts "Floorplan fault: $failure"
}
if {[llength $failures]} {
  puts "Floorplan check FAILED with [llength $failures] faults"
  exit 1
}
puts "Floorplan check passed"
