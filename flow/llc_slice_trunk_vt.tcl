# The slice's clock trunk and west column buffer on SLVT twins, on the routed and repaired database

source $::env(SCRIPTS_DIR)/util.tcl
set output $::env(TRUNK_OUTPUT)
file mkdir $output

# Routed database and its extraction
read_db $::env(TRUNK_DATABASE)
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
  read_spef -corner $corner $::env(TRUNK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TRUNK_SDC)
set_propagated_clock [all_clocks]

proc report_arrivals {label} {
  set values {}
  foreach pin {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk clock_west_tap/Y clock_middle_tap/Y clock_east_tap/Y} {
    lappend values [format %.1f [get_property [get_pins $pin] arrival_max_rise]]
  }
  puts "Trunk $label: bank pins and west, middle and east taps at $values ps, latest corner"
}

# Trunk buffers and west column
# Every register and macro of both levels is clocked through the three trunk buffers from the clk pin to
# the centre of the H, so their delay adds to the insertion everywhere and to no skew. The west arm of the
# H is routed longer than the east one, so the west banks and the west tap were clocked 14 and 11 ps after
# the east ones at SS on run 93's repair, where the tree's estimates had them level. The four buffers get
# their SLVT twins, which have the same outline and pins, so no wire changes. On run 93's repair, flat
# insertion at SS then read 601.3 ps and skew 109.4 ps, against 638.6 and 120.6 ps with LVT.
report_arrivals before
foreach name {clock_trunk_0 clock_trunk_1 clock_trunk_2 clock_west_column} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Trunk: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} {
    error "Trunk: $name is a $master, not an LVT buffer"
  }
  replace_cell [get_cells $name] $twin
  puts "Trunk: $name $master to $twin"
}
report_arrivals after

# Routed database for the hold round, with the same extraction
write_db $output/6_final.odb
file copy -force $::env(TRUNK_SPEF) $output/6_final.spef
