# Signal nets with two pins or more and no wire.
proc eco_unwired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Nets named in a router message, directly or by an instance pin.
proc eco_nets_in {message} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set word [string trimright $word .]
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set pin [$block findITerm $word]
      if {$pin ne "NULL"} {
        set net [$pin getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

# ROUTING AFTER AN ECO
# Routes the nets that have no wire, leaves the other wires as they are, fills
# the gaps that the edits left in the rows and joins the new cells to the
# supplies. The arguments go to detailed_route.
proc eco_route {args} {
  set nets [eco_unwired_nets]
  puts "eco_route: [llength $nets] nets without wires"

  # The incremental global route takes every net that has no guides, so old
  # guides of a net whose wire was destroyed go first.
  foreach net $nets {
    $net clearGuides
  }

  # A detailed route on a routed block can stop at a pin that it finds no
  # access to (DRT-1231), on a net that the edit did not touch. The wires of
  # the nets that the message names are destroyed as well, and the route runs
  # again.
  for {set round 1} {1} {incr round} {
    global_route -start_incremental
    global_route -end_incremental
    if {![catch {detailed_route {*}$args} message]} break
    set stopped [eco_nets_in $message]
    if {$round == 3 || ![llength $stopped]} {
      error "eco_route: detailed_route failed: $message"
    }
    puts "eco_route: detailed_route stopped on [join [lmap net $stopped { $net getName }]], which are routed again"
    foreach net $stopped {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
    }
  }

  set left [eco_unwired_nets]
  if {[llength $left]} {
    error "eco_route: [llength $left] nets still have no wire: [join [lrange [lmap net $left { $net getName }] 0 9]]"
  }

  # FILL AND SUPPLIES
  set before [llength [[ord::get_db_block] getInsts]]
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
  puts "eco_route: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] fill and decap cells placed"
  global_connect
  check_placement
}
