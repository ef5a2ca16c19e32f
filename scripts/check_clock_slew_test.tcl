# Weak clock leaf driver for the clock transition check's own test
#
# Writes a copy of a final database (SOURCE_ODB) to BAD_ODB with the driver of one clk_core leaf net, the
# first in the tree's order that drives at least eight register clock pins, swapped for the smallest cell of
# its kind: a clkbuf_16 for a clkbuf_1, a clkinv_16 for a clkinv_1. The wires stay as they are, so the
# parasitics extracted from the source still describe the copy, and its register clock pins then see far
# more than 0.40 ns. Prints the net's name for the test to look for.

read_db $::env(SOURCE_ODB)
set ::env(FLOW_DIR) [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $::env(FLOW_DIR) clock_tree.tcl]
set db [ord::get_db]
set swaps {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_1}
foreach item [clock_tree_nets clk_core] {
  lassign $item net parity level kind
  set registers 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[is_register_clock_pin $iterm]} {
      incr registers
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$kind ne "leaf" || $registers < 8 || $driver == "NULL" || ![dict exists $swaps [[$driver getMaster] getName]]} {
    continue
  }
  set weak [$db findMaster [dict get $swaps [[$driver getMaster] getName]]]
  $driver setDoNotTouch 0
  if {![$driver swapMaster $weak]} {
    utl::error FLW 963 "check_clock_slew_test: [$driver getName] cannot take [$weak getName]"
  }
  puts "check_clock_slew_test: leaf net [$net getName], $registers register clock pins, driver [$driver getName] now [$weak getName]"
  write_db $::env(BAD_ODB)
  exit 0
}
utl::error FLW 964 "check_clock_slew_test: no clk_core leaf net with eight register clock pins and a clkbuf_16 or clkinv_16 driver"
