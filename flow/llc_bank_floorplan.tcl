# Bank floorplan: data pairs on the outer edge, back-pointer macro and pins on the spine edge

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $units}]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set halo $::env(MACRO_ROWS_HALO_X)

# Macros by master
set data_macros {}
set pointer_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data_macros $inst }
    fakeregfile_64x64 { lappend pointer_macros $inst }
  }
}
if {[llength $data_macros] != 8 || [llength $pointer_macros] != 1} {
  utl::error FLW 901 "Bank needs 8 data macros and 1 back-pointer macro, found [llength $data_macros] and [llength $pointer_macros]"
}

# Pairs
# The two halves of a beat share their enable, so the net on ce_in pairs them.
set pairs [dict create]
foreach inst $data_macros {
  dict lappend pairs [[[$inst findITerm ce_in] getNet] getName] $inst
}
if {[dict size $pairs] != 4} {
  utl::error FLW 902 "Data macros share [dict size $pairs] enables, expected 4 pairs"
}
set pair_list {}
dict for {enable members} $pairs {
  lappend pair_list [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
}
set pair_list [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pair_list]

# Pair geometry
# Each pair stands back to back with both pin columns facing the channel between its macros, where the
# pair's data registers sit. The outer macros are flush with the core's sides, and the gaps between the
# pairs share what is left of the width.
set data_master [[lindex $data_macros 0] getMaster]
set data_width [expr {double([$data_master getWidth]) / $units}]
set channel $::env(DATA_CHANNEL)
set pair_width [expr {2 * $data_width + $channel}]
set gap [expr {($core_right - $core_left - 4 * $pair_width) / 3.0}]
if {$gap < 2 * $halo} {
  utl::error FLW 903 "Core is too narrow for four data pairs: gaps of $gap um"
}

set x $core_left
foreach pair $pair_list {
  lassign $pair west east
  place_macro -macro_name [$west getName] -location [list $x $core_bottom] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $data_width + $channel}] $core_bottom] -orientation R0
  set x [expr {$x + $pair_width + $gap}]
}

# Back-pointer macro
# It stands upright (MY) at the top of the channel between pairs 1 and 2, below the cmd_ pins, with its
# pin column facing east into the channel. Turned on its side in the band, as first planned, its M4 pins
# fell on one M4 track and left about 800 routing markers that no round of the detailed router removed.
set pointer [lindex $pointer_macros 0]
set pointer_master [$pointer getMaster]
set pointer_width [expr {double([$pointer_master getWidth]) / $units}]
set pointer_height [expr {double([$pointer_master getHeight]) / $units}]
set data_top [expr {$core_bottom + double([$data_master getHeight]) / $units}]
set middle_left [expr {$core_left + 2 * $pair_width + $gap}]
set middle_right [expr {$middle_left + $gap}]
if {$middle_right - $middle_left < $pointer_width + 4 * $halo} {
  utl::error FLW 904 "Channel between pairs 1 and 2 is too narrow for the back-pointer macro"
}
place_macro -macro_name [$pointer getName] -location [list [expr {$middle_left + $halo}] \
  [expr {$data_top - $pointer_height}]] -orientation MY

# Pins
# All pins sit on the spine edge within the middle 60% of its width, by interface from west to east, with
# clk at the centre. A span's width follows its pin count.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set west_groups [list [ports_matching {rd_*}] [ports_matching {note_*}] [ports_matching {cmd_*}]]
set east_groups [list [ports_matching {rst_n scan_*}] [ports_matching {wr_*}] [ports_matching {fill_*}]]
set span_left [expr {0.2 * $die_width}]
set span_right [expr {0.8 * $die_width}]
set centre [expr {$die_width / 2.0}]

set west_count 0
foreach group $west_groups { incr west_count [llength $group] }
set east_count 0
foreach group $east_groups { incr east_count [llength $group] }

set left $span_left
foreach group $west_groups {
  set right [expr {$left + ($centre - 1.0 - $span_left) * [llength $group] / $west_count}]
  set_io_pin_constraint -pin_names $group -region top:$left-$right
  set left $right
}
set left [expr {$centre + 1.0}]
foreach group $east_groups {
  set right [expr {$left + ($span_right - $centre - 1.0) * [llength $group] / $east_count}]
  set_io_pin_constraint -pin_names $group -region top:$left-$right
  set left $right
}
set_io_pin_constraint -pin_names clk -region top:[expr {$centre - 0.5}]-[expr {$centre + 0.5}]

place_pins -hor_layers M4 -ver_layers M5
