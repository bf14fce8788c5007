# Scan chains by location, stitched after global placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Chain ports of this level
# A scan_in bit that already drives something belongs to a hardened block's chain and is left alone.
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
if {[llength $ports] != $::env(SCAN_CHAINS)} {
  utl::error FLW 930 "[llength $ports] free scan_in bits for $::env(SCAN_CHAINS) chains"
}

# Flops and the registers that sample rst_n
# No chain may end on a register that samples rst_n, the nearest thing this design has to a synchroniser.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set first_stages [dict create]
set visited [dict create]
set pending [list [[$block findBTerm rst_n] getNet]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      dict set first_stages $inst 1
    } elseif {![$master isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snake order
# Both levels are wider than tall, so columns run north to south, up one column and down the next. Columns
# of 6 um hold a few flops side by side, which keeps each hop short without many trips along a column.
set core [$block getCoreArea]
set column_width [expr {round(6.0 * $units)}]
set keyed {}
foreach inst $flops {
  lassign [scan_centre $inst] x y
  set column [expr {($x - [$core xMin]) / $column_width}]
  set along [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $column $along $inst]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend order [lindex $entry 2]
}

# Cut into chains
# Lengths differ by one flop at most.
set chain_count [llength $ports]
set base [expr {[llength $order] / $chain_count}]
set longer [expr {[llength $order] % $chain_count}]
if {$base + ($longer > 0) > 1500} {
  utl::error FLW 931 "[llength $order] flops make chains of more than 1,500 in $chain_count chains"
}

proc scan_pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc scan_distance {inst point} {
  lassign [scan_centre $inst] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

set start 0
set wire 0
set chain_number 0
foreach index $ports {
  set length [expr {$chain_number < $longer ? $base + 1 : $base}]
  incr chain_number
  set chain [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set pin [scan_pin_centre $out_port]

  # End near the pins
  # scan_out is timed in the functional mode against its port budget, while scan_in only reaches SI, which
  # shifts at 10 ns. So the chain's end nearer the pins is its last flop.
  if {[scan_distance [lindex $chain 0] $pin] < [scan_distance [lindex $chain end] $pin]} {
    set chain [lreverse $chain]
  }

  # Last flop off the reset registers
  for {set last [expr {[llength $chain] - 1}]} {$last > 0 && [dict exists $first_stages [lindex $chain $last]]} {incr last -1} {}
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  # Input buffer at the port
  set in_net [odb::dbNet_create $block "scan_chain_${index}_in"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [$in_port getNet]
  [$buffer findITerm Y] connect $in_net
  lassign [scan_pin_centre $in_port] x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED

  # Flop to flop
  # SDFHx1 has QN alone, so every flop inverts what it shifts on.
  set net $in_net
  set previous ""
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    if {$previous ne ""} {
      incr wire [scan_distance $inst [scan_centre $previous]]
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $net
    }
    set previous $inst
  }

  # Output buffer in place of the tie cell that drove scan_out
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      utl::error FLW 932 "scan_out\[$index\] also drives [[$iterm getInst] getName]"
    }
    set driver [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [scan_pin_centre $out_port] x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED

  puts [format "Scan: chain %d of %d flops, first %s, last %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
puts [format "Scan: %d flops in %d chains, %.0f um between flops" [llength $order] $chain_count \
  [expr {double($wire) / $units}]]

# End stages at the top
# A bank's chain leaves its scan_out about 350 ps after the bank's clock, an east bank's pin is over
# 400 um from the top's port, and the top's own chains in the east end as far away. The port's output
# budget holds none of them. So at a level with hardened blocks, every chain ends in a scan flop beside
# its port, with D and SI both on what drove the port. Global placement may already have buffered the
# long wire, so that driver is a buffer, a chain's flop or the block's pin.
set has_blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match llc_* [[$inst getMaster] getName]]} {
    set has_blocks 1
  }
}
if {$has_blocks} {
  set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
  set clock_net [[$block findBTerm clk] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set out_net [$bterm getNet]
    set driver [lindex [$out_net getITerms] 0]
    if {[llength [$out_net getITerms]] != 1 || ![$driver isOutputSignal]} {
      utl::error FLW 933 "scan_out\[$index\] has another load or no single driver"
    }

    set chain_net [odb::dbNet_create $block "scan_chain_${index}_end"]
    $driver disconnect
    $driver connect $chain_net
    set stage [odb::dbInst_create $block $flop_master "scan_end_stage_$index"]
    [$stage findITerm D] connect $chain_net
    [$stage findITerm SI] connect $chain_net
    [$stage findITerm SE] connect $enable_net
    [$stage findITerm CLK] connect $clock_net
    set stage_net [odb::dbNet_create $block "scan_end_stage_${index}_out"]
    [$stage findITerm QN] connect $stage_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_end_buffer_$index"]
    [$buffer findITerm A] connect $stage_net
    [$buffer findITerm Y] connect $out_net

    lassign [scan_pin_centre $bterm] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$flop_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$flop_master getHeight])}]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "Scan: an end stage beside every scan_out port"
}
