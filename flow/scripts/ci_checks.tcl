source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB).odb
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "ok   $text"
}

# CONSTRAINTS
read_sdc $::env(CHECK_SDC)
if {[check_setup -verbose]} {
  pass "constraints of [file tail $::env(CHECK_SDC)]: every endpoint constrained, every register clocked"
} else {
  fail "check_setup found gaps in [file tail $::env(CHECK_SDC)]"
}

# MACROS
# Fixed, inside the die, clear of each other, on the manufacturing grid, and
# with every pin centred on a track of its layer.
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc on_track {layer centre} {
  set tracks [[ord::get_db_block] findTrackGrid $layer]
  if {$tracks eq "NULL"} {
    return 0
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set patterns [expr {$horizontal ? [$tracks getNumGridPatternsY] : [$tracks getNumGridPatternsX]}]
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [expr {$horizontal ? [$tracks getGridPatternY $index] : [$tracks getGridPatternX $index]}] origin count step
    set offset [expr {($horizontal ? [lindex $centre 1] : [lindex $centre 0]) - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
      return 1
    }
  }
  return 0
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set faults {}
  if {![$inst isFixed]} {
    lappend faults "not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "off the manufacturing grid"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && $layer ni $layers} {
          lappend layers $layer
        }
      }
    }
    if {[llength $layers] != 1} continue
    set pin_box [$iterm getBBox]
    set centre [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {![on_track [lindex $layers 0] $centre]} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend faults "$off_track pin shapes off their tracks"
  }
  foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    fail "macro $name: [join $faults {, }]"
    incr illegal
  }
}
if {!$illegal} {
  pass "[llength $macros] macros fixed, apart, inside the die and on their tracks"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply grid of $net: $message"
  } else {
    pass "supply grid of $net is connected"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {$unconnected < 5} {
        puts "     [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins of cells and macros are on no supply net"
} else {
  pass "every supply pin of [llength [$block getInsts]] instances is on its supply net"
}

# RESULT
if {$failures} {
  puts "checks of [$block getName]: $failures failed"
  exit 1
}
puts "checks of [$block getName]: passed"
exit 0
