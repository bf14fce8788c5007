# Placed cells of one level by kind, from a database given as CELL_DATABASE

read_db $::env(CELL_DATABASE)
set block [ord::get_db_block]

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Kind of each instance
# Clock nets carry the CLOCK type from the tree stage on, so the tree's buffers and the slice's own
# trunk, taps and pad buffers are told apart from repair buffers by the net that they drive.
set kinds {macro physical register "clock gate" "clock buffer" "hold buffer" "port buffer" "repair buffer" tie logic}
foreach kind $kinds {
  set count($kind) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    set kind physical
  } elseif {[regexp {^ICG} $master_name]} {
    set kind "clock gate"
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name]} {
    set kind register
  } elseif {[regexp {^TIE} $master_name]} {
    set kind tie
  } elseif {[regexp {^(BUF|INV|HB)} $master_name] && [drives_clock $inst]} {
    set kind "clock buffer"
  } elseif {[regexp {^hold} $name]} {
    set kind "hold buffer"
  } elseif {[regexp {^(input|output|scan_in_buffer|scan_out_buffer)[0-9_]} $name]} {
    set kind "port buffer"
  } elseif {[regexp {^(BUF|HB)} $master_name]} {
    set kind "repair buffer"
  } else {
    set kind logic
  }
  incr count($kind)
}

set placed 0
foreach kind $kinds {
  puts [format "Cells: %-14s %7d" $kind $count($kind)]
  if {$kind ni {macro physical}} {
    incr placed $count($kind)
  }
}
puts [format "Cells: %-14s %7d" "placed, no taps" $placed]
