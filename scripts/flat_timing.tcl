# Flat timing of the routed slice across the hierarchy at one corner (FLAT_CORNER slow or fast)

set corner $::env(FLAT_CORNER)
set bank_results build/llc_bank/results/asap7/llc_bank/repair
set slice_results build/llc_slice/results/asap7/llc_slice/$::env(FLAT_SLICE_VARIANT)
set constraints constraints/llc_slice_func.sdc

# The 905 MHz revision's databases and constraints
if {[info exists ::env(FLAT_REVISION)] && $::env(FLAT_REVISION) eq "905"} {
  set bank_results build/eco/llc_bank
  set slice_results build/eco/llc_slice
  set constraints constraints/llc_slice_func_905.sdc
}
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures {}

# Libraries of the corner
# The macros have a typical view alone, which the constraints derate by 10%. Cells of all three Vt are read,
# since the tree and repair use LVT and the ECO rounds may use SLVT.
set process [dict get {slow SS fast FF} $corner]
foreach pattern [list "asap7sc7p5t_*_RVT_${process}_nldm_*.lib*" "asap7sc7p5t_*_LVT_${process}_nldm_*.lib*" \
    "asap7sc7p5t_*_SLVT_${process}_nldm_*.lib*" fakeram_256x128.lib fakeregfile_64x64.lib \
    fakeram7_256x34.lib fakeregfile_128x64.lib] {
  set files [glob -nocomplain $library/$pattern]
  if {![llength $files]} {
    puts "FLAT FAIL: no library matches $pattern"
    exit 1
  }
  foreach file $files {
    read_liberty $file
  }
}

# Netlists and parasitics
# Each bank's extracted parasitics are read by its instance path.
foreach file [list $bank_results/6_final.v $slice_results/6_final.v $bank_results/6_final.spef \
    $slice_results/6_final.spef] {
  if {![file exists $file]} {
    puts "FLAT FAIL: $file is missing"
    exit 1
  }
}
read_verilog $bank_results/6_final.v
read_verilog $slice_results/6_final.v
link_design llc_slice
read_spef $slice_results/6_final.spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $bank_results/6_final.spef
}

# Constraints
# The slice's functional constraints, after the tree, and the bank's 10% derates on its own macros.
set ::clock_tree_built 1
read_sdc $constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_propagated_clock [all_clocks]

# Paths
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_tns -digits 1
report_wns -digits 1

# Insertion and skew at every register of both levels
# The latest arrival at any register or macro clock pin is the insertion, and the spread of the late
# arrivals is the skew. Both count from the clk port, banks and top alike.
set latest ""
set earliest ""
set registers 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    lappend failures "[get_full_name $pin] has no clock arrival"
    continue
  }
  incr registers
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
report_clock_latency -include_internal_latency -digits 1
if {$registers == 0} {
  puts "FLAT FAIL: no register clock pins"
  exit 1
}
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "Flat %s: %d clock pins, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" $corner \
  $registers $insertion [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] $skew]

# Limits of the plan
# Insertion at most 590 ps and skew at most 100 ps at the slow corner, and no negative slack at either.
if {$corner eq "slow" && $insertion > 590.0} {
  lappend failures [format "insertion %.1f ps is over 590 ps" $insertion]
}
if {$skew > 100.0} {
  lappend failures [format "skew %.1f ps is over 100 ps" $skew]
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "Flat %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $setup $hold]
if {$setup < 0.0} {
  lappend failures [format "setup slack %.1f ps" $setup]
}
if {$hold < 0.0} {
  lappend failures [format "hold slack %.1f ps" $hold]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "Flat $corner: $failure"
  }
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
