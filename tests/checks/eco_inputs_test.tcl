# Test of the readers of flow/eco_inputs.tcl on good and bad inputs (tests/cases/eco_inputs)
#
# tclsh tests/checks/eco_inputs_test.tcl
#
# Each good input must give the expected values, and each bad input must raise an error naming the file.

set here [file dirname [file normalize [info script]]]
set cases [file join $here .. cases eco_inputs]
source [file join $here .. .. flow eco_inputs.tcl]

set failures 0
proc expect_value {label script expected} {
  if {[catch {uplevel 1 $script} value]} {
    puts "eco_inputs_test: FAIL $label raised: $value"
    incr ::failures
  } elseif {$value ne $expected} {
    puts "eco_inputs_test: FAIL $label gave {$value}, expected {$expected}"
    incr ::failures
  } else {
    puts "eco_inputs_test: ok $label"
  }
}
proc expect_error {label script file} {
  if {![catch {uplevel 1 $script} value]} {
    puts "eco_inputs_test: FAIL $label passed a bad input with {$value}"
    incr ::failures
  } elseif {[string first [file tail $file] $value] < 0} {
    puts "eco_inputs_test: FAIL $label raised without naming the file: $value"
    incr ::failures
  } else {
    puts "eco_inputs_test: ok $label failed as expected: $value"
  }
}

expect_value "cut resistances" {kit_cut_resistances $cases/cuts_good.tech} \
  {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
expect_error "cut resistances without via4" {kit_cut_resistances $cases/cuts_no_via4.tech} cuts_no_via4.tech
expect_error "cut resistances of a missing file" {kit_cut_resistances $cases/missing.tech} missing.tech
expect_value "design slew limit" {sdc_design_slew_limit $cases/slew_good.sdc} 0.7500
expect_error "design slew limit missing" {sdc_design_slew_limit $cases/slew_no_limit.sdc} slew_no_limit.sdc
expect_value "clock slew limit" {sdc_clock_slew_limit $cases/slew_good.sdc} 0.4000
expect_error "clock slew limit missing" {sdc_clock_slew_limit $cases/slew_no_clock_limit.sdc} slew_no_clock_limit.sdc
expect_value "trunk report exceptions" {trunk_report_exceptions $cases/trunks_good.txt} {net200 net300}
expect_error "unfinished trunk report" {trunk_report_exceptions $cases/trunks_unfinished.txt} trunks_unfinished.txt

if {$failures} {
  puts "eco_inputs_test: FAIL $failures cases"
  exit 1
}
puts "eco_inputs_test: PASS 9 cases"
