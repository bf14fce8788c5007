# Slice clock trunk and H, built before the tree builder runs on the top's registers.
# The trunk runs from clk at the south-west corner to the middle of the spine, where the H splits to a
# buffer under each bank column, which drives that column's two bank clock pins. The top's registers hang
# on taps of the H, and the tree builder gets only the nets below those taps. The trunk and the H are LVT
# BUFx12f stages of at most about 150 um on M6 and M7 at triple width and wide spacing. The stage
# characterization (run record "Clock trunk stage") puts such a stage at double width at about 33 ps per
# 100 um at SS, and triple width is a little faster.

source $::env(FLOW_DIR)/pre_cts.tcl

# Clock wires estimated as M6
# The trunk and the H run on M6 and M7 at triple width, but most clock nets are the tree builder's, routed
# as signals below the taps. Against sign-off's extraction of run 47, the platform's M6 figures put the
# registers' groups within 9.3 ps (one standard deviation) of their place relative to the bank pins, and
# the triple-width figures that were used before within 14.3 ps, with some east groups up to 64 ps late.
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set buffer_cell BUFx12f_ASAP7_75t_L

# A buffer at a place in microns, fed from a net and driving the given loads on a net of its own name.
# It is built in the database, so that no instance name has to pass through a search pattern.
proc add_buffer {name cell source loads x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $net
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Geometry
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set bank($name) [$block findInst $name]
}
set spine_bottom [micron [[$bank(u_bank0) getBBox] yMax]]
set spine_top [micron [[$bank(u_bank1) getBBox] yMin]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set west_column [micron [[[$bank(u_bank0) findITerm clk] getBBox] xCenter]]
set east_column [micron [[[$bank(u_bank2) findITerm clk] getBBox] xCenter]]
set centre [expr {($west_column + $east_column) / 2.0}]
set macro_left 1e9
set macro_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram7_256x34 fakeregfile_128x64}} {
    set macro_left [expr {min($macro_left, [micron [[$inst getBBox] xMin]])}]
    set macro_right [expr {max($macro_right, [micron [[$inst getBBox] xMax]])}]
  }
}
set port_x [micron [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter]]

# Sinks
set bank_pins {}
set top_pins {}
foreach iterm [loads_of [$block findNet clk]] {
  if {[[[$iterm getInst] getMaster] getName] eq "llc_bank"} {
    lappend bank_pins $iterm
  } else {
    lappend top_pins $iterm
  }
}
if {[llength $bank_pins] != 4} {
  utl::error FLW 940 "clk reaches [llength $bank_pins] bank clock pins, not 4"
}

# Trunk
# From the pin the trunk rises over u_bank0 and enters the spine below the macro row, then runs east to
# the middle. Its buffers stand at most 150 um apart.
set trunk_y [expr {$spine_bottom + 4.0}]
set trunk_points [list [list [expr {$port_x + 1.0}] $trunk_y]]
set steps [expr {int(ceil(($centre - $port_x) / 150.0))}]
for {set step 1} {$step < $steps} {incr step} {
  lappend trunk_points [list [expr {$port_x + ($centre - $port_x) * $step / $steps}] $trunk_y]
}
lappend trunk_points [list $centre $spine_middle]
set net [$block findNet clk]
set index 0
foreach point $trunk_points {
  set net [add_buffer clock_trunk_$index $buffer_cell $net [loads_of $net] {*}$point]
  incr index
}
set centre_net $net

# H to the bank clock pins
# The centre drives a buffer under each bank column, half-way between the spine's edges, which drives that
# column's two bank clock pins, so that all four bank pins see the same wire. A stage costs about 40 ps
# of buffer and 10 ps of wire over 150 um here, so the H has no buffer between the centre and a column.
foreach side {west east} column [list $west_column $east_column] banks {{u_bank0 u_bank1} {u_bank2 u_bank3}} {
  set bank_loads {}
  foreach name $banks {
    lappend bank_loads [$bank($name) findITerm clk]
  }
  add_buffer clock_${side}_column $buffer_cell $centre_net $bank_loads $column $spine_middle
}

# Top taps
# The top's clock pins hang on the H by where they stand, west and east on the column buffers and in the
# middle on the centre, so that the centre drives three loads and the columns three each. The tree builder works below each tap, and the leaves are padded after it to the
# latency that the banks' registers see (flow/clock_balance.tcl with the slice's target).
set source_net(west) [$block findNet clock_west_column]
set source_net(east) [$block findNet clock_east_column]
set source_net(middle) $centre_net
set tap_x(west) $west_column
set tap_x(east) $east_column
set tap_x(middle) $centre
foreach region {west middle east} {
  set loads($region) {}
}
foreach iterm $top_pins {
  set x [micron [lindex [[$iterm getInst] getLocation] 0]]
  if {$x < $macro_left - 20.0} {
    lappend loads(west) $iterm
  } elseif {$x > $macro_right + 20.0} {
    lappend loads(east) $iterm
  } else {
    lappend loads(middle) $iterm
  }
}

set top_nets {}
foreach region {west middle east} {
  lappend top_nets [add_buffer clock_${region}_tap $buffer_cell $source_net($region) $loads($region) \
    $tap_x($region) [expr {$spine_middle - 6.0}]]
  puts "Clock: [llength $loads($region)] top clock pins on the $region tap"
}
global_connect

# Triple width and wide spacing on the trunk and the H
# The deck forbids M6 and M7 wires at an even multiple of the 0.032 um minimum width (M6.W.3), so double
# width (0.064 um) broke it in run 37, and triple width is the next that it allows. The LEF asks 0.072 um
# of spacing beside wires wider than 0.033 um, which the router takes from this rule alone, so the rule
# gives that figure. At 0.064 um sign-off found signal wires too close to the trunk on run 97.
# OpenROAD gives every clock net one layer range, so the global route hook keeps M6 and M7 for the nets of
# this script alone (clock_trunk_*, the columns and the taps) and routes the tree builder's nets as signals.
create_ndr -name clock_trunk -spacing {M6:M7 0.072} -width {M6:M7 0.096}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [$block getNets] {
  if {[regexp {^(clk|clock_trunk_[0-9]+|clock_(west|east)_column|clock_(west|middle|east)_tap)$} \
      [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
  }
}

# Nets for the tree builder
# It builds below the top's taps and leaves the trunk and the H alone. The clock gates' copies drive their
# registers directly, so their nets are left out.
set tree_names {}
foreach net $top_nets {
  lappend tree_names [$net getName]
}
puts "Clock: trunk of [llength $trunk_points] buffers, tree below [llength $tree_names] nets"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_names " "]]]

# Scan chains by tap
source $::env(FLOW_DIR)/scan_order_by_tap.tcl
