# Slew and setup repair of a routed database by Vt swap on its extraction, with every wire left as routed

source $::env(SCRIPTS_DIR)/util.tcl
set output $::env(SLEW_OUTPUT)
file mkdir $output

# Routed database and its extraction
# A swapped cell needs its flavour's LEF in the database before the Liberty is read, as in the repair.
read_db $::env(SLEW_DATABASE)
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
  read_spef -corner $corner $::env(SLEW_SPEF)
}

# Constraints as in the hold round
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "Slew round %s, %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Output pins over the limit at any corner
proc slow_pins {limit} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

set limit $::env(SLEW_LIMIT)
set pins [slow_pins $limit]
puts "Slew round: [llength $pins] output pins over $limit ps before"
report_corners "before"

# Faster Vt for each slow driver
# An RVT driver takes the flavours of SLEW_VT from the slowest up until its slew is under the limit. Each
# has the same outline and pins as its RVT twin, so the route and its extraction still hold after a swap.
# Other drivers, the banks and macros among them, are only reported.
set swapped 0
foreach pin $pins {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  set before [format "%.1f" [get_property $pin slew_max]]
  set changed 0
  foreach flavour $::env(SLEW_VT) {
    set suffix _ASAP7_75t_[dict get {LVT L SLVT SL} $flavour]
    if {![regsub {_ASAP7_75t_R$} $master $suffix faster] || [llength [get_lib_cells -quiet */$faster]] == 0} continue
    replace_cell $inst $faster
    set changed 1
    if {[get_property $pin slew_max] <= $limit} break
  }
  puts [format "Slew round: %s %s, %s ps to %.1f ps" [get_full_name $pin] [get_property $inst ref_name] $before \
    [get_property $pin slew_max]]
  incr swapped $changed
}

set pins [slow_pins $limit]
puts "Slew round: $swapped cells swapped, [llength $pins] output pins over $limit ps after"
report_corners "after slew swaps"

# Setup by Vt swap on the extraction
# The hold round's route lays new wire after the repair's last setup swaps, and on run 69 it left one
# register path 1.5 ps short at SS. Each endpoint under the margin has the RVT cells of its worst path
# swapped, the slowest stage first, to the flavours of SLEW_VT from the slowest up. A swap is undone if
# the endpoint gains nothing or if any path through the cell falls under the hold floor at any corner.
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

proc setup_slack {name} {
  return [get_property [get_pins $name] slack_max]
}

# Path ends are listed by name first, since a path end read after another one's points crashed.
proc late_ends {margin} {
  set names {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    if {![[$end pin] is_top_level_port]} {
      lappend names [get_full_name [$end pin]]
    }
  }
  return $names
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

set setup_margin $::env(SLEW_SETUP_MARGIN)
set hold_floor $::env(SLEW_HOLD_FLOOR)
set setup_swapped 0
set undone 0
foreach name [late_ends $setup_margin] {
  foreach stage [path_stages $name] {
    set slack [setup_slack $name]
    if {$slack >= $setup_margin} break
    set inst [get_cells [lindex $stage 0]]
    set master [get_property $inst ref_name]
    if {[hold_slack $inst] < $hold_floor} continue
    foreach flavour $::env(SLEW_VT) {
      set suffix _ASAP7_75t_[dict get {LVT L SLVT SL} $flavour]
      if {![regsub {_ASAP7_75t_R$} $master $suffix faster] || [llength [get_lib_cells -quiet */$faster]] == 0} continue
      replace_cell $inst $faster
      if {[setup_slack $name] <= $slack || [hold_slack $inst] < $hold_floor} {
        replace_cell $inst $master
        incr undone
        break
      }
      puts [format "Setup swap: %s %s to %s, %s from %.1f ps to %.1f ps" [lindex $stage 0] $master $faster $name \
        $slack [setup_slack $name]]
      incr setup_swapped
      break
    }
  }
}
puts "Setup swaps: $setup_swapped cells swapped, $undone undone, [llength [late_ends $setup_margin]] endpoints under $setup_margin ps after"
report_corners "after"
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1

# Routed database, its extraction, DEF and netlist
source $::env(PRE_FINAL_REPORT_TCL)
write_db $output/6_final.odb
write_sdc -no_timestamp $output/6_final.sdc
file copy -force $::env(SLEW_SPEF) $output/6_final.spef
set written [odb::dbDatabase_create]
odb::read_db $written $output/6_final.odb
set written_block [[$written getChip] getBlock]
foreach obstruction [$written_block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
odb::write_def $written_block $output/6_final.def
write_verilog $output/6_final.v -remove_cells [find_physical_only_masters]
