# Slice top llc_slice, second timing round of the 905 MHz revision: slew and setup by Vt swap on the final extraction

# After the first round, its hold round and its slew round, the round's own timing left the feedthrough
# from scan_in[33] to u_bank3/scan_in[4] 1.5 ps short at SS, through three buffers that are LVT already.
# The slew round swaps RVT cells alone, as the frozen 870 MHz build needs, so this round takes each cell on
# a late path one flavour faster, LVT to SLVT included. The twins share outline and pins, so every wire
# and the extraction stay as they are.
set setup_margin 3
set hold_floor 8

source $::env(SCRIPTS_DIR)/util.tcl
set output $::env(ROUND_OUTPUT)
file mkdir $output

# Routed database and its extraction
# A swapped cell needs its flavour's LEF in the database before the Liberty is read, as in the repair.
read_db $::env(ROUND_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ROUND_SPEF)
}

# Constraints as in the hold and slew rounds
set ::clock_tree_built 1
read_sdc $::env(ROUND_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "Round 2 %s, %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Worst hold slack through any pin of a cell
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

# Late endpoints inside the level, by name
# Names are listed first, since a path end read after another one's points crashed. Ends at output ports
# are left out, as in the slew round.
proc late_ends {margin} {
  set names {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    if {![[$end pin] is_top_level_port]} {
      lappend names [get_full_name [$end pin]]
    }
  }
  return $names
}

proc setup_slack {name} {
  return [get_property [get_pins $name] slack_max]
}

# Stages of the worst path to a pin, the slowest first
proc path_stages {name} {
  set stages {}
  set previous {}
  foreach point [get_property [find_timing_paths -path_delay max -to [get_pins $name]] points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne {} && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend stages [list [get_full_name [$pin instance]] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $stages]
}

report_corners "before"
report_checks -path_delay max -format end -group_path_count 10 -digits 1

# One flavour faster for a cell, or nothing where it is the fastest already
proc faster_twin {master} {
  set flavours {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return {}
  }
  set next [lindex $flavours [expr {[lsearch $flavours $flavour] + 1}]]
  if {$next eq {} || [llength [get_lib_cells -quiet */$stem$next]] == 0} {
    return {}
  }
  return $stem$next
}

# Pins of standard cells over the slew limit at any corner
# Sign-off reads slew at every cell pin, and on the first round's route one output buffer's input read
# 333 ps at SS behind a driver whose own pin read under the limit. The slew round looks at driver pins
# alone. The pins of the banks and macros are left out, as sign-off leaves them out.
proc slow_pins {limit} {
  set cells {}
  foreach cell [get_cells *] {
    if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
      lappend cells $cell
    }
  }
  set pins {}
  foreach pin [get_pins -of_objects $cells] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# Faster drivers of slow pins
set slew_limit 320
set slew_swapped 0
foreach pin [slow_pins $slew_limit] {
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver eq {}} continue
  set inst [$driver instance]
  set before [get_property $pin slew_max]
  while {[get_property $pin slew_max] > $slew_limit} {
    set master [get_property $inst ref_name]
    set faster [faster_twin $master]
    if {$faster eq {}} break
    replace_cell $inst $faster
    incr slew_swapped
  }
  puts [format "Round 2 slew: %s driven by %s %s, %.1f ps to %.1f ps" [get_full_name $pin] [get_full_name $inst] \
    [get_property $inst ref_name] $before [get_property $pin slew_max]]
}
puts "Round 2: $slew_swapped slew swaps, [llength [slow_pins $slew_limit]] pins over $slew_limit ps after"
report_corners "after slew swaps"

# One flavour faster for each cell of a late path
# A swap is undone if the endpoint gains nothing, or if any path through the cell falls under the hold
# floor at any corner. The banks are not the round's, so a late end at a bank pin is worked on the top's
# cells before it.
set swapped 0
set undone 0
foreach name [late_ends $setup_margin] {
  foreach stage [path_stages $name] {
    set slack [setup_slack $name]
    if {$slack >= $setup_margin} break
    set inst [get_cells [lindex $stage 0]]
    set master [get_property $inst ref_name]
    set faster [faster_twin $master]
    if {$faster eq {} || [hold_slack $inst] < $hold_floor} continue
    replace_cell $inst $faster
    if {[setup_slack $name] <= $slack || [hold_slack $inst] < $hold_floor} {
      replace_cell $inst $master
      incr undone
      continue
    }
    puts [format "Round 2 swap: %s %s to %s, %s from %.1f ps to %.1f ps" [lindex $stage 0] $master $faster $name \
      $slack [setup_slack $name]]
    incr swapped
  }
}
puts "Round 2: $swapped cells swapped, $undone undone, [llength [late_ends $setup_margin]] endpoints under $setup_margin ps after"
report_corners "after"
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1

# SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "Round 2: %d of %d cells SLVT (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.35 * $cells} {
  error "SLVT cells are over 35% of the level"
}

# Routed database, its extraction, DEF and netlist
source $::env(PRE_FINAL_REPORT_TCL)
write_db $output/6_final.odb
write_sdc -no_timestamp $output/6_final.sdc
file copy -force $::env(ROUND_SPEF) $output/6_final.spef
set written [odb::dbDatabase_create]
odb::read_db $written $output/6_final.odb
set written_block [[$written getChip] getBlock]
foreach obstruction [$written_block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
odb::write_def $written_block $output/6_final.def
write_verilog $output/6_final.v -remove_cells [find_physical_only_masters]
