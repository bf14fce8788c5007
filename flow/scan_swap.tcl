# Swap every flop for its SDFH scan twin, with SE on scan_en

set block [ord::get_db_block]
set database [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set flop_count 0
set area_before 0
set area_after 0
set units [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set twin [$database findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  # Keep the name and the nets, so that equivalence matches registers by name
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable

  # Until the chains are stitched, each flop shifts its own output back in.
  [$scan findITerm SI] connect [dict get $nets QN]

  incr flop_count
  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
  set area_after [expr {$area_after + [$twin getWidth] * [$twin getHeight]}]
}

set cell_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cell_count
  }
}
puts [format "Scan: %d flops swapped, flop area %.0f to %.0f um2, %d cells" $flop_count \
  [expr {double($area_before) / $units / $units}] [expr {double($area_after) / $units / $units}] $cell_count]
