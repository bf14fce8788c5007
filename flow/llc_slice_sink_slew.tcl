# Slew at the slice's input pins by Vt swap of their drivers, on the extraction of the stage before it

source $::env(SCRIPTS_DIR)/util.tcl
set output $::env(SINK_OUTPUT)
file mkdir $output

# Routed database and its extraction
read_db $::env(SINK_DATABASE)
set db [ord::get_db]
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SINK_SPEF)
}

# Constraints as in the slew round
set ::clock_tree_built 1
read_sdc $::env(SINK_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# Input pins of standard cells over the limit at any corner
# The slew round judges output pins, and on run 90 sign-off read 325.8 ps at the input of place19752,
# at the far end of the wire from its driver. The pins of the banks and macros are left, as sign-off
# judges slew at standard cells alone.
proc slow_inputs {limit} {
  set cells {}
  foreach inst [get_cells *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set limit $::env(SLEW_LIMIT)
set hold_floor $::env(SLEW_HOLD_FLOOR)
set pins [slow_inputs $limit]
puts "Sink slew: [llength $pins] input pins over $limit ps before"

# Faster Vt for the driver of each slow input
# A twin keeps the outline and pins, so the route and its extraction still hold. A driver that is not RVT,
# or whose twin breaks the hold floor, is left and reported.
foreach pin $pins {
  set name [get_full_name $pin]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver eq ""} {
    puts "Sink slew: $name is driven by a port, left"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  set before [get_property $pin slew_max]
  set done 0
  foreach flavour $::env(SLEW_VT) {
    set suffix _ASAP7_75t_[dict get {LVT L SLVT SL} $flavour]
    if {![regsub {_ASAP7_75t_R$} $master $suffix faster] || [llength [get_lib_cells -quiet */$faster]] == 0} continue
    replace_cell $inst $faster
    if {[hold_slack $inst] < $hold_floor} {
      replace_cell $inst $master
      continue
    }
    puts [format "Sink slew: %s %s to %s, %s from %.1f ps to %.1f ps" [get_full_name $inst] $master $faster $name \
      $before [get_property $pin slew_max]]
    set done 1
    break
  }
  if {!$done} {
    puts [format "Sink slew: %s at %.1f ps, driver %s %s left" $name $before [get_full_name $inst] $master]
  }
}
puts "Sink slew: [llength [slow_inputs $limit]] input pins over $limit ps after"

# Routed database, a full DEF for the next stage, and a DEF without blockages for the GDS
write_db $output/6_final.odb
write_def $output/readback.def
write_sdc -no_timestamp $output/6_final.sdc
file copy -force $::env(SINK_SPEF) $output/6_final.spef
set written [odb::dbDatabase_create]
odb::read_db $written $output/6_final.odb
set written_block [[$written getChip] getBlock]
foreach obstruction [$written_block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
odb::write_def $written_block $output/6_final.def
write_verilog $output/6_final.v -remove_cells [find_physical_only_masters]
