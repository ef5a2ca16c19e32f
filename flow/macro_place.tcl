# SRAM placement from the arrangement

source $::env(FLOW_DIR)/common.tcl

# Snap an SRAM top edge to 0.58 um above a multiple of 6.9 um (the routing cell)
# A pin on the top edge is a met4 rectangle 1.06 um tall at the edge, whose centre the global router takes
# as the pin's place; the macro's obstruction ends 0.62 um inside the edge. With the edge 0.53 to 0.62 um
# above a routing-cell boundary, the pin's centre lies in the cell above the boundary and the obstruction
# ends below it, so the crossing above the pin is not counted as blocked. With the edge 0.8 um above a
# boundary (the offset up to commit a2b18e3), routes from top-edge pins detoured round the macro, such as
# u_lb0_e din0[3] at 0.99 ns of transition on the layout of commit 7c886cb. A route of the nets among the
# cells fixed at the floorplan, without the router's extra iterations, found congestion on 115 routing
# cells of SRAM address and data nets with the edge 0.8 um above a boundary, 71 at 3.5 um, and none at
# 0.58 um (runs/route/sram_edge_probe.rst).
proc snap_sram_top {top} {
  set grid 6.9
  set offset 0.58
  return [expr {round(($top - $offset) / $grid) * $grid + $offset}]
}

# Place one SRAM with its lower left corner near x, y
proc place_sram {owner x y orient} {
  set inst [find_sram $owner]
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1

  # Snap the west edge to the routing cell grid, on which both side edges then fall, since the macro is
  # a whole number of routing cells wide, and the top edge to the SRAM grid
  set gcell [gcell_size]
  set x [expr {round($x / $gcell) * $gcell}]
  set y [expr {[snap_sram_top [expr {$y + $height}]] - $height}]
  if {abs(fmod($x - $core_x0 + 1e-6, 0.46)) > 1e-3} {
    utl::error FLW 824 "macro_place: $owner at x $x is off the site grid"
  }

  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %-8s %-36s at (%8.2f %8.2f) %s" $owner [$inst getName] $x $y $orient]
}

# Macro sizes and the geometry that the arrangement uses
set sram_512 [[find_sram u_ib] getMaster]
set sram_256 [[find_sram u_tw] getMaster]
set wide_width [um [$sram_512 getWidth]]
set wide_height [um [$sram_512 getHeight]]
set narrow_width [um [$sram_256 getWidth]]
set narrow_height [um [$sram_256 getHeight]]
set channel $::env(MACRO_CHANNEL)
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Place every SRAM as the arrangement says
set arrangement_file $::env(FLOW_DIR)/arrangement_$::env(ARRANGEMENT).tcl
puts "macro_place: arrangement $::env(ARRANGEMENT) from $arrangement_file"
source $arrangement_file

# Check that every SRAM is placed inside the core, clear of the keep-out and of each other
set min_channel 90
set placed {}
foreach inst [sram_macros] {
  if {[$inst getPlacementStatus] != "FIRM"} {
    utl::error FLW 820 "macro_place: [$inst getName] is not placed by the arrangement"
  }
  lassign [inst_box $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    utl::error FLW 821 "macro_place: [$inst getName] lies outside the core"
  }
  if {$x1 > $keepout_x0 && $y1 > $keepout_y0} {
    utl::error FLW 822 "macro_place: [$inst getName] reaches into the keep-out"
  }
  foreach other $placed {
    lassign [inst_box $other] u0 v0 u1 v1
    if {$x0 < $u1 + $min_channel && $u0 < $x1 + $min_channel && $y0 < $v1 + $min_channel && $v0 < $y1 + $min_channel} {
      utl::error FLW 823 "macro_place: [$inst getName] is closer than $min_channel um to [$other getName]"
    }
  }
  lappend placed $inst
}
