# Bad placed databases for the checks of the placed design

# BAD_KIND names the fault, BAD_IN the placed database and BAD_OUT the copy that gets the fault
foreach name {BAD_KIND BAD_IN BAD_OUT} {
  if {![info exists ::env($name)]} {
    puts "bad_placed: $name is not set"
    exit 1
  }
}
set kind $::env(BAD_KIND)
read_db $::env(BAD_IN)
set block [ord::get_db_block]

# Collect the macros by name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

switch $kind {
  macro_overlap {
    # Move the second macro by name onto the first
    if {[llength $macros] < 2} {
      puts "bad_placed: fewer than two macros in $::env(BAD_IN)"
      exit 1
    }
    lassign $macros target moved
    lassign [$target getLocation] x y
    set status [$moved getPlacementStatus]
    $moved setPlacementStatus PLACED
    $moved setLocation $x $y
    $moved setPlacementStatus $status
    puts "bad_placed: moved [$moved getName] onto [$target getName] at ([ord::dbu_to_microns $x] [ord::dbu_to_microns $y]) um"
  }
  supply_open {
    # Take the power pin of the first scan flop off its net
    set done 0
    foreach inst [$block getInsts] {
      set pin [$inst findITerm VPWR]
      if {[[$inst getMaster] findMTerm SCD] == "NULL" || $pin == "NULL" || [$pin getNet] == "NULL"} {
        continue
      }
      set net [$pin getNet]
      $pin disconnect
      puts "bad_placed: [$inst getName]/VPWR taken off [$net getName]"
      set done 1
      break
    }
    if {!$done} {
      puts "bad_placed: no scan flop with its power pin on a net in $::env(BAD_IN)"
      exit 1
    }
  }
  default {
    puts "bad_placed: unknown kind $kind"
    exit 1
  }
}

# Write the copy
write_db $::env(BAD_OUT)
