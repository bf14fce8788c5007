# Detailed route of a stage that edits a routed database, with its retries

# Route, and again after DRT-1231
# The router can stop with DRT-1231, a pin without access point, on a net that the stage did not touch.
# The error names the pin only in the log, so the route's output is kept, and that net's wire is destroyed
# too before the route runs again.
proc route_with_access_retry {report label} {
  set block [ord::get_db_block]
  set command [list detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  for {set attempt 1} {[catch {tee -variable route_log $command} message]} {incr attempt} {
    if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] eq "NULL"} {
      error "$pin_name has no access point, and its net [$net getName] has no wire left"
    }
    puts "$label: route again without the wire of [$net getName], at $pin_name"
    odb::dbWire_destroy [$net getWire]
  }
}

# Markers of a route report, and the signal nets that they name
# The report escapes the brackets of a name, which the database does not. It can also name a cell's pin
# shapes by the cell's name after net:, as it did for the hold round's buffers, and then every signal net
# of that cell is taken.
proc route_markers {report} {
  set block [ord::get_db_block]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^violation type:} $text]
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^(net|inst):(.*)$} $source -> kind name]} continue
      foreach candidate [list $name [string map {\\ {}} $name]] {
        set net [$block findNet $candidate]
        set inst [$block findInst $candidate]
        if {$net ne "NULL" || $inst ne "NULL"} break
      }
      if {$net ne "NULL"} {
        lappend nets $net
      } elseif {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      } else {
        error "route report $report names $source, which the database does not hold"
      }
    }
  }
  set signal [dict create]
  foreach net $nets {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set signal [$net getName] $net
    }
  }
  return [list $count [dict values $signal]]
}

# Markers routed again
# An incremental route keeps the wires that it is given, and on run 65's hold round it stalled at 87
# markers, shorts and spacings between the new nets and old wires beside the new buffers. Every signal
# net that a marker names loses its wire and is routed again, at most three times. Markers that remain,
# or that name no signal net, stop the stage, so that no database with markers is written.
proc route_markers_again {report label} {
  for {set again 1} {1} {incr again} {
    lassign [route_markers $report] count nets
    if {$count == 0} {
      puts "$label: route clean"
      return
    }
    if {$again > 3 || [llength $nets] == 0} {
      error "$label: $count route markers left on [llength $nets] signal nets"
    }
    puts "$label: $count route markers, route again without the wires of [llength $nets] nets"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    route_with_access_retry $report $label
  }
}

# Route, then its markers
proc route_until_clean {report label} {
  route_with_access_retry $report $label
  route_markers_again $report $label
}
