# Test of the route graph of flow/route_paths.tcl on a route that reaches its driver's pin by two stubs
#
# openroad -no_init -exit tests/checks/route_paths_test.tcl
#
# The route is that of lb0_e_rdata[4] in the continuation of run J at commit ecdc4c0, in database units,
# as the router wrote it but for a stub to the load's pin: the driver's pin (box 1043155 98225 1044325 100340) holds one stub to a load 6 um along
# and one stub that runs 900 um round to a wire buffer at (1092270, 539750). Read from the wire alone, the
# buffer is not reached from the driver; with the pin's points joined it is, 903.88 um along the route.
# The test fails unless both hold.

source [file join [file dirname [info script]] .. .. flow route_paths.tcl]

set segments {
  {1043970 99110 1049950 99110}
  {1049950 96730 1049950 99110}
  {1043280 100130 1028100 100130}
  {1028100 100130 1028100 99790}
  {1028100 99790 1014530 99790}
  {1014530 99790 1014530 99620}
  {1014530 99620 867330 99620}
  {867330 99620 867330 102340}
  {867330 102340 842030 102340}
  {842030 102340 842030 105230}
  {842030 105230 839730 105230}
  {839730 105230 839730 539580}
  {839730 539580 840190 539580}
  {840190 539580 921380 539580}
  {921380 539580 921380 540940}
  {921380 540940 954270 540940}
  {954270 540940 954270 539580}
  {954270 539580 1056390 539580}
  {1056390 539580 1056390 538900}
  {1056390 538900 1062140 538900}
  {1062140 538900 1062140 538220}
  {1062140 538220 1092270 538220}
  {1092270 538220 1092270 539750}
}
set driver_box {1043155 98225 1044325 100340}
set source {1043970 99110}
set buffer {1092270 539750}

set failed 0
proc expect {what condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "route_paths_test: PASS $what"
  } else {
    puts "route_paths_test: FAIL $what"
    set ::failed 1
  }
}

set graph [route_graph $segments]
lassign [route_distances $graph $source] distance previous
expect "the wire alone does not reach the buffer from the driver" {![dict exists $distance $buffer]}

set graph [route_join_pins $graph [list $driver_box]]
lassign [route_distances $graph $source] distance previous
expect "with the pin joined the buffer is reached" {[dict exists $distance $buffer]}
if {[dict exists $distance $buffer]} {
  expect "the route to the buffer is 903.88 um" {[dict get $distance $buffer] == 903880}
  lassign [route_midpoint $distance $previous $buffer] x y
  expect "the midpoint lies on the 434 um vertical run at x = 839.73 um" {$x == 839730 && $y > 105230 && $y < 539580}
}
if {$failed} {
  puts "route_paths_test: FAIL"
  exit 1
}
puts "route_paths_test: PASS"
