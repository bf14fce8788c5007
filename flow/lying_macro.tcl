# Placement and power of macros turned on their side (R90 or R270)

# place_macro checks the core against the unturned outline, so a turned macro is placed through odb.
# Its pins, on M4 along the turned edge, are then put on the M5 tracks that reach them.
proc place_lying_macro {inst x y orientation} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]

  set track [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest [lindex $track 0]
    foreach position $track {
      if {abs($position - $centre) < abs($nearest - $centre)} {
        set nearest $position
      }
    }
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {$left + $nearest - $centre}] $bottom
    break
  }
  $inst setPlacementStatus FIRM
}

# A lying macro's supply rails are M4 stripes that run the same way as the M5 straps, so lying macros get
# grids of their own with M5 straps laid along their rails, found from the rails of one instance. Every
# instance of a master in one orientation has its rails at the same place.
proc add_lying_macro_grid {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set left [[$inst getBBox] xMin]
  foreach net {VDD VSS} {
    set centres {}
    foreach geometry [[$inst findITerm $net] getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M4"} {
        lappend centres [expr {([$rect xMin] + [$rect xMax]) / 2}]
      }
    }
    set centres [lsort -integer $centres]
    set first($net) [lindex $centres 0]
    set pitch [expr {double([lindex $centres 1] - [lindex $centres 0]) / $units}]
  }
  if {$first(VDD) < $first(VSS)} {
    lassign {VDD VSS POWER} low high starts_with
  } else {
    lassign {VSS VDD GROUND} low high starts_with
  }
  set width 0.12
  set offset [expr {double($first($low) - $left) / $units - $width / 2}]
  set spacing [expr {double($first($high) - $first($low)) / $units - $width}]

  set grid "[[$inst getMaster] getName]_[$inst getOrient]"
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells [[$inst getMaster] getName] \
    -orient [$inst getOrient] -halo {2 2 2 2}
  add_pdn_stripe -grid $grid -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -starts_with $starts_with
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
