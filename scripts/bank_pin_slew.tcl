# Slew at the input pins of the slice's banks, which sign-off's electrical check leaves out

source $::env(SCRIPTS_DIR)/util.tcl
set limit 320
foreach file [list $::env(PIN_SLEW_DATABASE) $::env(PIN_SLEW_SPEF) $::env(PIN_SLEW_SDC)] {
  if {![file exists $file]} {
    puts "BANK PIN SLEW FAIL: $file is missing"
    exit 1
  }
}

# Routed slice and its extraction at the slow corner
read_db $::env(PIN_SLEW_DATABASE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PIN_SLEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PIN_SLEW_SDC)
set_propagated_clock [all_clocks]

# Every input pin of every bank
set rows {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set pins [get_pins -quiet $bank/* -filter "direction==input"]
  if {![llength $pins]} {
    puts "BANK PIN SLEW FAIL: $bank has no input pins"
    exit 1
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      puts "BANK PIN SLEW FAIL: [get_full_name $pin] has no slew"
      exit 1
    }
    lappend rows [list [get_full_name $pin] $slew]
  }
}

# Pins over the limit, by bus
set rows [lsort -real -decreasing -index 1 $rows]
set buses [dict create]
foreach row $rows {
  if {[lindex $row 1] > $limit} {
    regsub {^u_bank[0-9]/} [lindex $row 0] {} name
    regsub {\[[0-9]+\]$} $name {} bus
    dict incr buses $bus
  }
}
set over [tcl::mathop::+ 0 {*}[dict values $buses]]
puts "Bank pin slew: [llength $rows] bank input pins, $over over $limit ps, worst [lindex $rows 0 0] [format %.1f [lindex $rows 0 1]] ps"
dict for {bus count} $buses {
  puts "Bank pin slew: $bus, $count pins over $limit ps"
}
if {$over > 0} {
  puts "BANK PIN SLEW FAIL"
  exit 1
}
puts "BANK PIN SLEW PASS"
