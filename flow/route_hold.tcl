# Hold round on the extraction of a repaired, routed database: enable trees, then delay buffers ahead of the missing pins

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
set output $::env(HOLD_OUTPUT)
file mkdir $output

# Repaired database and its extraction
# The LVT cells that the repair swapped in are already in the database.
read_db $::env(HOLD_DATABASE)
set block [ord::get_db_block]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HOLD_SPEF)
}

# Constraints as in the repair
# scan_en is left free, so that the shift paths are timed for hold in the functional mode too.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "Hold round %s, %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
report_corners "before"
report_checks -path_delay min -format end -group_path_count 10 -digits 1

# Cells as they stand
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Incremental route, opened before the first edit
# The global router only follows nets that change after it is opened. Opened after the buffers, as on
# run 63, it gave the 299 new nets no guides, and the detailed route left them open.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Enable trees of late clock gates
# On run 87 the enables of 18 copies of u_memory.u_wb_gate missed setup by up to 47.5 ps at the end of a
# serial chain of eight buffers, which the repair had strung from the gate's enable logic eastward across
# its 42 copies. A balanced tree with twelve loads at most on a buffer reaches each copy through three
# buffers. Its nets are timed without wire until the extraction at the end, so the hold buffers below see
# them as fast as they can be.
source $::env(FLOW_DIR)/enable_tree.tcl
set rebuilt [enable_trees $::env(ENABLE_TREE_MARGIN) $::env(ENABLE_TREE_FANOUT) BUFx12f_ASAP7_75t_L]
puts "Hold round: $rebuilt enable nets under a new tree"
report_corners "after the enable trees"

# Delay buffers on the extracted timing
# Each pass puts a BUFx2 beside every pin whose hold slack at any corner is under the target, while its
# setup slack stays above 40 ps, which covers the buffer at SS. The clock nets keep their extracted wires,
# since the misses come from the routed clock skew that the repair's global-route estimate did not see.
# The nets that a buffer splits lose their extracted parasitics, so their next pass is timed without wire,
# and the extraction at the end decides.
set target $::env(HOLD_TARGET)
set micron [$block getDbUnitsPerMicron]
set added 0
for {set pass 0} {$pass < 6} {incr pass} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $target] {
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
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name hold_round \
      -net_name hold_round -location [list $x $y]
    incr count
  }
  puts "Hold round: pass $pass, [llength $pins] pins under $target ps, $count buffers"
  incr added $count
  if {$count == 0} break
}
report_corners "after the buffers"

# Legalizing only the new cells
# The new buffers keep one site clear on each side. The trial on run 50 stopped twice with DRT-1231 on the
# scan enable pin of a register, which we take to be a pin that a new buffer abutted. That was not checked.
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells [get_cells [$inst getName]]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances $new_cells -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of the new and moved cells
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [$inst getLocation]} continue
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "Hold round: $added buffers added, $moved cells moved, [dict size $touched] nets to route again"

# Incremental route of the touched nets
# Every other wire, the clock's above all, stays as routed.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Detailed route
source $::env(FLOW_DIR)/route_markers.tcl
route_with_access_retry $::env(REPORTS_DIR)/hold_route_drc.rpt "Hold round"

# Database as routed, markers and all
# On run 67, routing the marked nets again in this session ended three times at the same 153 markers,
# where the same step in a fresh session had routed run 65's markers clean. So the markers are routed
# again in a session of their own (flow/route_hold_final.tcl).
write_db $output/routed.odb
