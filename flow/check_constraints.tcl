# Stop the flow at global placement on constraint, macro and supply faults

set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
# The SDC is read again while STA's warnings are counted, since every query that finds nothing warns.
set ::constraint_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  lappend ::constraint_warnings "STA-$id $message"
  ::sta::sta_warn_plain $id $message
}
set code [catch {source $::env(FLOW_SDC_FILE)} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
if {$code} {
  lappend failures "the SDC does not read: $message"
}
foreach warning $::constraint_warnings {
  lappend failures "constraint: $warning"
}

# Unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [sta::redirect_string_end]
foreach line [lrange [split [string trim $report] "\n"] 0 19] {
  lappend failures "check_setup: [string trim $line]"
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies
# Cells added since the grid was built get their supplies here, by the grid's own rules. A pin that
# these rules leave open is a fault.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    # Cells are not legal yet, so the grid is checked with the macros alone.
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "grid of [$net getName]: $message"
    }
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "Check: $failure"
  }
  utl::error FLW 910 "[llength $failures] constraint, macro or supply faults at global placement"
}
puts "Check: constraints, macros and supplies are clean"
