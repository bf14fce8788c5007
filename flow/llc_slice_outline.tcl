# Slice outline: two rows of banks around the spine on a 2:1 die

set database [ord::get_db]
set bank [$database findMaster llc_bank]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set bank_width [expr {double([$bank getWidth]) / $units}]
set bank_height [expr {double([$bank getHeight]) / $units}]

# Two banks and the channel set the width, and the height is half of it
set margin 1.08
set die_width [expr {2 * $bank_width + $::env(BANK_CHANNEL) + 2 * $margin}]
set die_width [expr {ceil($die_width / 0.054) * 0.054}]
set die_height [expr {ceil($die_width / 2.0 / 0.27) * 0.27}]
set spine [expr {$die_height - 2 * $bank_height - 2 * $margin}]
if {$spine < $::env(SPINE_HEIGHT) - 1.0} {
  utl::error FLW 920 [format "Spine of %.2f um is below the planned %s um" $spine $::env(SPINE_HEIGHT)]
}
puts [format "Outline: banks %.3f x %.3f um, die %.3f x %.3f um, spine %.2f um" \
  $bank_width $bank_height $die_width $die_height $spine]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
