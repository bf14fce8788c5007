# Timing repair of a routed database: slew, setup by Vt swap and sizing, hold, then a route of what changed

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
set output $::env(REPAIR_OUTPUT)
file mkdir $output

# Routed database and the other Vt flavours
# The database knows only the cells that it uses. The LVT and SLVT cells have the same outline and pins as
# their RVT twins, so a swap needs no new wire, but their LEF must be in the database before the Liberty is
# read, or the timer marks every such cell as not to be used.
read_db $::env(REPAIR_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Parasitics of the routed database, read for every corner
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}

# Constraints
# The flow's own variant of the functional mode, with scan_en free, so that hold repair sees the shift
# paths too and sign-off's two modes are covered at once. The SDC comes after the parasitics, because the
# port budgets take as reference a register near the mean clock arrival, as timed when they are read.
# Read before them, the reference put the bank's input paths 25 ps off sign-off's.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "Repair %s, %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Vt flavours on offer
# REPAIR_VT lists the faster flavours that a repair may use, from the slowest up. The 870 MHz design offers
# LVT alone, and the 905 MHz rounds add SLVT.
proc offer_flavours {flavours} {
  foreach suffix {L SL} {
    set cells [get_lib_cells -quiet */*_ASAP7_75t_$suffix]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
  foreach flavour $flavours {
    unset_dont_use [get_lib_cells */*_ASAP7_75t_[dict get {LVT L SLVT SL} $flavour]]
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Setup by Vt swap
# Each flavour is offered only where the slower ones are not enough. The specification allows SLVT for at
# most 35% of the placed cells of each level.
proc swap_vt {margin} {
  set offered {}
  foreach flavour $::env(REPAIR_VT) {
    lappend offered $flavour
    offer_flavours $offered
    repair_timing -setup -sequence vt_swap -setup_margin $margin -verbose
  }

  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "Repair: %d of %d cells SLVT (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  if {$slvt > 0.35 * $cells} {
    error "SLVT cells are over 35% of the level"
  }
}

report_corners "before"
report_checks -path_delay max -format end -group_path_count 10 -digits 1

# Cells as they stand
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Router settings of the level, then the incremental route
# The route must be open before the first edit, since every swap reports its cell's nets to it.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Repairs timed on global routes
# On extracted parasitics the resizer prices every net that it makes without wire (EST-0027), and hold
# buffers priced so cost up to 100 ps of setup once routed. Every net is estimated from its global route
# instead, which the incremental route keeps up with each edit.
estimate_parasitics -global_routing
report_corners "on global routes"

# Slew and capacitance, with RVT buffers
# With a margin of 20% a BUFx2 was left driving 121 um of wire (33 fF) to one load, which read 330 ps
# against 320 ps once routed (run 41), so the margin is 30%.
offer_flavours {}
repair_design -slew_margin 30 -cap_margin 30

# Setup by Vt swap, then by sizing and buffers where no Vt is fast enough
set setup_margin $::env(REPAIR_SETUP_MARGIN)
swap_vt $setup_margin
repair_timing -setup -sequence sizeup,vt_swap,buffer -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
report_corners "after setup repair"

# Hold at every corner, with RVT buffers
# The level's margin also covers what the global routes miss, about 8 ps at FF on the first trial.
offer_flavours {}
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
set hold_margin $::env(REPAIR_HOLD_MARGIN)
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Hold misses left by the repair
# repair_timing -hold stops with RSZ-0064 on a few input paths, such as cmd_set[0] to u_control.port_set[0],
# where the net also feeds the back-pointer macro's read address. A BUFx2 goes in front of each pin under
# the hold margin alone, while its setup slack stays above 40 ps, which covers one more buffer at the
# slow corner. The pins are listed before the first insertion, since a path end read after one crashed.
set micron [$block getDbUnitsPerMicron]
set padded 0
for {set pass 0} {$pass < 10} {incr pass} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin] {
    if {![[$end pin] is_top_level_port]} {
      lappend pins [get_full_name [$end pin]]
    }
  }
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < 40} continue
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name hold_delay \
      -net_name hold_delay -location [list $x $y]
    incr count
  }
  incr padded $count
  if {$count == 0} break
}
puts "Repair: $padded hold buffers added in front of single pins"
report_corners "after hold repair"
report_checks -path_delay min -format end -group_path_count 10 -digits 1

# Legalizing only the new and resized cells
# Unchanged cells are locked, and so are cells that changed only their Vt, which keep their outline.
proc footprint {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} stem
  return $stem
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins moved or changed
set touched [dict create]
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } elseif {[footprint $master] eq [footprint [[$inst getMaster] getName]]} {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "Repair: $added cells added, $moved of [dict size $before] cells moved, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Every wire routed again
# A detailed route of the touched nets alone, around the wires of all the others, stalled at 607 markers
# on the bank of run 39 (shorts and end-of-line spacing all over the block), where the full route of the
# same bank had ended clean. So every signal and clock wire is destroyed, and the detailed router routes
# the whole level again on the global routes.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Detailed route, then its markers
# A marker that the route leaves names the signal nets whose wires are destroyed and routed again. The
# router can also stop with DRT-1231 on a net that the repair did not touch, and then that net's wire is
# destroyed too before the route runs again (flow/route_markers.tcl).
source $::env(FLOW_DIR)/route_markers.tcl
route_until_clean $::env(REPORTS_DIR)/repair_route_drc.rpt "Repair"

# Fill and supplies
# The placer fills a gap with cells of its neighbours' Vt, so every flavour's fill is offered.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Routed database
# It is written before the extraction, which rebuilds the session's wires without the router's patches.
source $::env(PRE_FINAL_REPORT_TCL)
write_db $output/6_final.odb
write_sdc -no_timestamp $output/6_final.sdc

# Extracted timing of the repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $output/6_final.spef
}
report_corners "routed"

# Setup by Vt swap on the extracted wires
# What the global routes missed is made up by more swaps, which need no new wire and so are timed here
# exactly. The hold buffers keep their RVT, since a swap there would give back hold that the setup
# repair does not look at. The incremental route is opened again for the swaps, as for the first edits.
set routed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set routed $name [[$inst getMaster] getName]
  if {![dict exists $before_hold $name] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
swap_vt 5
global_route -end_incremental

# Swaps to another outline taken back
# The resizer's Vt swap can also take a wider cell of the same function, as BUFx5 to BUFx6f on run 80, which
# then overlapped its neighbour on the routed database. Such a swap is undone before the final timing.
set reverted 0
foreach inst [$block getInsts] {
  set original [dict get $routed [$inst getName]]
  if {[footprint $original] ne [footprint [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $original]
    incr reverted
  }
}
puts "Repair: $reverted swaps to another outline taken back"
report_corners "final"
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay min -format end -group_path_count 10 -digits 1

# Swaps into the written database, then its DEF and netlist
set written [odb::dbDatabase_create]
odb::read_db $written $output/6_final.odb
set written_block [[$written getChip] getBlock]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $routed [$inst getName]]} {
    [$written_block findInst [$inst getName]] swapMaster [$written findMaster $master]
    incr swapped
  }
}
puts "Repair: $swapped cells swapped to another Vt after the route"
odb::write_db $written $output/6_final.odb
foreach obstruction [$written_block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
odb::write_def $written_block $output/6_final.def
write_verilog $output/6_final.v -remove_cells [find_physical_only_masters]
