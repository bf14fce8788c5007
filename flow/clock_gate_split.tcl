# Clock gates split by location before the tree

# Each clock gate of the RTL drives 256 registers, and the tree builder then grew three levels of buffers
# below every gate and delayed the free registers by up to six more to match them. We split each gate's
# registers into groups that one gate can drive directly, and give each group a copy of the gate next to it,
# so that a gated register is one gate stage from the tree like a free register is one leaf stage from it.

set gate_group_size $::env(CLOCK_GATE_GROUP_SIZE)
set gate_master_name $::env(CLOCK_GATE_CELL)

# Registers split at a gap
# A group that one copy can drive is split again where its registers leave a gap wider than gap_limit along
# x or y. On run 80 five copies of the bank's writeback buffer gates each drove registers on both sides of
# a data macro of 16.7 um, and their clock pins read up to 118 ps of slew at TT over the wire across it.
set ::gate_gap_limit [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]

proc gate_sink_gap_split {sinks} {
  set best_gap 0
  set best_split {}
  foreach axis {1 2} {
    set keyed {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend keyed [list $iterm $x $y]
    }
    set sorted [lsort -integer -index $axis $keyed]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $best_gap} {
        set best_gap $gap
        set best_split [list [lmap item [lrange $sorted 0 [expr {$i - 1}]] {lindex $item 0}] \
          [lmap item [lrange $sorted $i end] {lindex $item 0}]]
      }
    }
  }
  if {$best_gap > $::gate_gap_limit} {
    return $best_split
  }
  return {}
}

proc gate_sink_groups {sinks size} {
  if {[llength $sinks] <= $size} {
    set split [gate_sink_gap_split $sinks]
    if {$split eq {}} {
      return [list $sinks]
    }
    return [concat [gate_sink_groups [lindex $split 0] $size] [gate_sink_groups [lindex $split 1] $size]]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend keyed [list $iterm $x $y]
  }
  set sorted {}
  foreach item [lsort -integer -index $axis $keyed] {
    lappend sorted [lindex $item 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [gate_sink_groups [lrange $sorted $half end] $size]]
}

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $gate_master_name]
if {$gate_master eq "NULL"} {
  utl::error FLW 950 "clock gate cell $gate_master_name not found"
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [gate_sink_groups $sinks $gate_group_size]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $gate_master
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }

    # Copy at the centre of its registers
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    $copy setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "Clock gates: [llength $gates] split into [expr {[llength $gates] + $copies}] of $gate_master_name,\
  at most $gate_group_size registers each"
