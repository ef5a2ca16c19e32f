# Readers of the ECO round's inputs from other tools: the kit's cut resistances (flow/eco_extract.tcl), the
# SDC's design slew limit (flow/eco.tcl) and the exceptions of the clock-trunk report (flow/eco_trunks.tcl).
# Each raises a Tcl error naming the file when the input lacks what the round needs; the callers turn it
# into a flow error. tests/checks/eco_inputs_test.tcl runs them on good and bad inputs.

# Resistance in ohms of each contact and via cut, keyed by the technology's cut layer, from the "contact"
# lines of the kit's magic technology file (milliohms per cut). The first line of a contact is the nominal
# one; later lines belong to the corner variants.
proc kit_cut_resistances {tech_file} {
  set magic_names {mcon mcon m2c via m3c via2 via3 via3 via4 via4}
  if {![file isfile $tech_file]} {
    error "no kit technology file $tech_file"
  }
  set ohms [dict create]
  set channel [open $tech_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*contact\s+(\S+)\s+(\d+)\s*$} $line -> name milliohms] && [dict exists $magic_names $name]
        && ![dict exists $ohms [dict get $magic_names $name]]} {
      dict set ohms [dict get $magic_names $name] [expr {$milliohms / 1000.0}]
    }
  }
  close $channel
  dict for {magic_name layer_name} $magic_names {
    if {![dict exists $ohms $layer_name]} {
      error "no contact resistance for $magic_name ($layer_name) in $tech_file"
    }
  }
  return $ohms
}

# The design's slew limit in ns, from the line set_max_transition VALUE [current_design] of an SDC
proc sdc_design_slew_limit {sdc_file} {
  if {![file isfile $sdc_file]} {
    error "no SDC $sdc_file"
  }
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_max_transition ([0-9.]+) \[current_design\]$} $text -> limit]} {
    error "no design slew limit (set_max_transition on current_design) in $sdc_file"
  }
  return $limit
}

# The clock slew limit in ns, the smallest of the lines set_max_transition -clock_path VALUE
# [get_clocks {NAME}] of an SDC that OpenSTA wrote
proc sdc_clock_slew_limit {sdc_file} {
  if {![file isfile $sdc_file]} {
    error "no SDC $sdc_file"
  }
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  set values [regexp -all -inline -line {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{\S+\}\]$} $text]
  if {![llength $values]} {
    error "no clock slew limit (set_max_transition -clock_path) in $sdc_file"
  }
  return [tcl::mathfunc::min {*}[lmap {line value} $values {set value}]]
}

# The trunk nets named in the exception lines of a clock-trunk report (scripts/report_clock_trunks.tcl),
# each once. The report ends with its summary line only when it ran to the end.
proc trunk_report_exceptions {report_file} {
  if {![file isfile $report_file]} {
    error "no clock-trunk report $report_file"
  }
  set channel [open $report_file]
  set summary 0
  set nets {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\d+ trunk nets \(} $line]} {
      set summary 1
    } elseif {[regexp {^exception: (\S+) } $line -> name]} {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $channel
  if {!$summary} {
    error "$report_file has no summary line; the report did not finish"
  }
  return $nets
}
