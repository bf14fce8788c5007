# The slice's routed layout read back from its DEF against the bank's current LEF

# The bank's abstract blocks its outline up to M6, but its bottom edge follows the bank's shapes, so a
# slice placed on an earlier layout of the bank holds a blockage that differs a little from the current
# one. The layout is kept where every blockage of the current LEF lies inside the one it was routed
# against and the outline and pins are the same, and this stage stops otherwise. Note that sign-off
# compares the bank in the database with the current LEF.
source $::env(SCRIPTS_DIR)/util.tcl
set output $::env(READBACK_OUTPUT)

# Shapes of the bank as a master holds them
proc bank_shapes {master} {
  set pins {}
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend pins [list [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set blocked {}
  foreach box [$master getObstructions] {
    if {![$box isVia]} {
      lappend blocked [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [list [$master getWidth] [$master getHeight]] [lsort $pins] [lsort $blocked]]
}

# Bank as routed against
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(READBACK_DATABASE)
lassign [bank_shapes [$routed findMaster llc_bank]] routed_size routed_pins routed_blocked

# Layout from its DEF on the current LEFs
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(READBACK_DEF)
lassign [bank_shapes [[ord::get_db] findMaster llc_bank]] size pins blocked

# Current bank against the routed one
if {$size ne $routed_size || $pins ne $routed_pins} {
  error "Bank LEF: the outline or the pins differ from the bank that the slice was routed against"
}
foreach box $blocked {
  lassign $box layer x0 y0 x1 y1
  set inside 0
  foreach old $routed_blocked {
    lassign $old old_layer old_x0 old_y0 old_x1 old_y1
    if {$layer eq $old_layer && $x0 >= $old_x0 && $y0 >= $old_y0 && $x1 <= $old_x1 && $y1 <= $old_y1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    error "Bank LEF: the blockage $box lies outside what the slice was routed against"
  }
}
set changed [expr {$blocked ne $routed_blocked}]
puts "Bank LEF: [llength $pins] pin shapes equal, [llength $blocked] blockages inside the routed ones, changed $changed"

# Global routes and pin access
# A DEF carries neither, and the first round of the 905 MHz revision estimates its wires from the global
# routes of the database that ships, so it stopped with EST-0005 on run 97. The guides are copied net by
# net in their order, and the pin access is computed again, without which the estimate misses the routes
# to many pins (EST-0026). A database without guides is routed globally here instead.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set guides 0
foreach net [[[$routed getChip] getBlock] getNets] {
  set target [$block findNet [$net getName]]
  foreach guide [lreverse [$net getGuides]] {
    set via [$guide getViaLayer]
    if {$via ne "NULL"} {
      set via [$tech findLayer [$via getName]]
    }
    set copy [odb::dbGuide_create $target [$tech findLayer [[$guide getLayer] getName]] $via \
      [$guide getBox] [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    $copy setIsJumper [$guide isJumper]
    incr guides
  }
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
if {$guides > 0} {
  puts "Bank LEF: $guides global route guides copied"
} else {
  puts "Bank LEF: the routed database holds no global route guides, so the layout is routed globally again"
  global_route -congestion_iterations 20 -verbose
}

write_db $output/6_final.odb
