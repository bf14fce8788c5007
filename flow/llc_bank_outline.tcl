# Bank outline for the target utilization, with the slice die kept at 2:1

set block [ord::get_db_block]
set database [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc master_area {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]

  # Scan flops replace the plain ones after the floorplan
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$database findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

# Port buffers and taps
# Placement buffers every port, and the tap cells take one tap width every 25 um of row.
set buffer [$database findMaster BUFx2_ASAP7_75t_R]
set port_area [expr {[llength [$block getBTerms]] * [master_area $buffer]}]
set tap [$database findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {double([$tap getWidth]) / $units / 25.0}]

set placed_area [expr {$cell_area + $scan_area + $port_area}]
set utilization [expr {$::env(BANK_UTILIZATION) / 100.0}]
set core_area [expr {($placed_area + $macro_area) / ($utilization - $tap_share)}]

# Core width from the die's 2:1 rule
# Two banks, the channel and the slice's core margins span the die's width, and two banks, the spine and
# the margins its height. With the same margin m at both levels, bank width = 2 x bank height + spine +
# m - channel / 2 on the bank's die outline.
set margin 1.08
set extra [expr {3 * $margin + $::env(SPINE_HEIGHT) - $::env(BANK_CHANNEL) / 2.0}]
set core_height [expr {(-$extra + sqrt($extra * $extra + 8.0 * $core_area)) / 4.0}]
set core_height [expr {ceil($core_height / 0.27) * 0.27}]
set core_width [expr {ceil((2 * $core_height + $extra) / 0.054) * 0.054}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Outline: cells %.0f um2, scan swap %.0f um2, port buffers %.0f um2, macros %.0f um2" \
  $cell_area $scan_area $port_area $macro_area]
puts [format "Outline: core %.3f x %.3f um (%.0f um2) for %s%% utilization, die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $::env(BANK_UTILIZATION) $die_width $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
