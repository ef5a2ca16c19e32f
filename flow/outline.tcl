# Block outline from the synthesized netlist

# Sum cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization at 1.4:1, long side east-west
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_width [expr {$core_height * $::env(CORE_ASPECT)}]

# Snap the width to whole sites
set site_width 0.46
set core_width [expr {round($core_width / $site_width) * $site_width}]

# Rows start on multiples of 2.72 um from the die origin. The core height is picked within five rows of
# the target so that a macro on the north edge, with its top edge 0.8 um above a multiple of 6.9 um, ends
# less than half a row below it, and a core edge four rows in puts a 512x32 macro on the south edge
# 1.18 um above it. The outline keeps this choice: macro_place.tcl now puts top edges 0.58 um above a
# multiple of 6.9 um, and the arrangement places no macro against the north or south core edge.
set row_height 2.72
set sram_grid 6.9
set sram_offset 0.8
set core_left [expr {22 * $site_width}]
set core_bottom [expr {4 * $row_height}]
set target_rows [expr {round($core_height / $row_height)}]
set core_top ""
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
  set top [expr {$core_bottom + ($target_rows + $step) * $row_height}]
  if {[expr {fmod($top - $sram_offset, $sram_grid)}] < $row_height / 2} {
    set core_top $top
    break
  }
}
if {$core_top == ""} {
  utl::error FLW 801 "outline: no core height within five rows of $target_rows rows fits the SRAM grid"
}
set core_right [expr {$core_left + $core_width}]

# Leave the same margin around the core for pins and port buffers
set die_right [expr {$core_right + $core_left}]
set die_top [expr {$core_top + $core_bottom}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_right $die_top]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (%.1f%% utilization)" \
  $cell_area $macro_area $core_width [expr {$core_top - $core_bottom}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * ($core_top - $core_bottom))}]]
puts "outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
