# FUNCTIONAL PATCH OF A ROUTED DATABASE
# Procedures that apply the steps that scripts/eco_patch.py writes: new registers, gates copied from the new
# synthesis, and register inputs moved to the copied cones. The old cones' gates that drive nothing then are swept.
# Nothing is placed here: eco_place_new places the new cells, with every other cell held.

namespace eval eco {
  variable created {}       ;# new instances, in order
  variable created_names {} ;# their names, for lookups
  variable registers {}     ;# new registers: {instance clock_port}
  variable released {}      ;# nets that lost a load to the patch
  variable removed {}       ;# names of the swept instances
  variable removed_nets 0
  variable sinks {}         ;# registers whose inputs the patch moved
}

proc eco::block {} {
  return [ord::get_db_block]
}

# A net of the database from a reference of the patch file.
proc eco::net {reference} {
  set block [eco::block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name in the database"
      }
      return $net
    }
    port {
      # The logic behind an input port hangs on its buffer's output, which keeps the port's single load.
      set term [$block findBTerm $name]
      if {$term eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$term getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
              return [$iterm getNet]
            }
          }
        }
      }
      return $net
    }
    eco_net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    new_register {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: new register $name is not created yet"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

proc eco::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# A new register, as the level's scan flop. Its data input, clock and scan pins are joined later: data by
# eco_register_data once the cones exist, clock and scan by eco_place_new.
proc eco_register {name master clock data other_pins} {
  set scan_master [eco::master $::env(ECO_SCAN_FLOP)]
  set inst [odb::dbInst_create [eco::block] $scan_master $name]
  lappend eco::created $inst
  lappend eco::registers [list $inst $clock $data]
}

proc eco_gate {name master connections} {
  set inst [odb::dbInst_create [eco::block] [eco::master $master] $name]
  lappend eco::created $inst
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [eco::net $reference]
  }
}

# A register input moves to its new cone.
proc eco_sink {name pin reference} {
  set inst [[eco::block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco::net $reference]
  lappend eco::sinks [$inst getName]
  if {$old ne "NULL"} {
    lappend eco::released $old
  }
}

# Data inputs of the new registers, once every cone stands.
proc eco::register_data {} {
  foreach entry $eco::registers {
    lassign $entry inst clock data
    [$inst findITerm D] connect [eco::net $data]
  }
}

# CONNECTIONS
# Each net's pins are noted before the patch; a net whose pins differ afterwards loses its wire and guides, so that
# the incremental route joins it again as a whole.
proc eco::net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap term [$net getBTerms] { $term getName }]
  return [lsort $pins]
}

proc eco_snapshot {} {
  variable ::eco::pins_before
  set ::eco::pins_before [dict create]
  foreach net [[eco::block] getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco::pins_before [$net getName] [eco::net_pins $net]
  }
}

proc eco_release_changed {} {
  set count 0
  foreach net [[eco::block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::eco::pins_before $name]} continue
    if {[dict get $::eco::pins_before $name] eq [eco::net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    incr count
  }
  puts "eco: $count nets of the earlier layout changed their pins and are routed again"
  return $count
}

# SWEEP
# A net without loads loses its driver, if that is a plain gate whose other outputs drive nothing too, and the
# driver's inputs are looked at in turn. Registers, macros, clock gates, ties and ports stay.
proc eco::has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc eco::sweep {} {
  set work $eco::released
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[catch {$net getName}] || [eco::has_loads $net]} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} continue
      if {[string match ICG* [$master getName]] || [string match TIE* [$master getName]]} continue
      set busy 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [eco::has_loads $other]} {
          set busy 1
        } elseif {[$iterm isInputSignal]} {
          lappend inputs $other
        }
      }
      if {$busy} continue
      lappend eco::removed [$inst getName]
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$iterm isOutputSignal]} {
          $iterm disconnect
          if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
            odb::dbNet_destroy $other
            incr eco::removed_nets
          }
        }
      }
      odb::dbInst_destroy $inst
      lappend work {*}$inputs
    }
    if {![catch {$net getName}] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      odb::dbNet_destroy $net
      incr eco::removed_nets
    }
  }
}

# PLACEMENT
# Each new cell starts at the mean of the pins of held cells on its nets, refined by a few rounds in which new
# cells count too; then the new cells are legalized with every other cell held (LOCKED) and put back to PLACED.
proc eco::pin_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc eco_place_new {} {
  set block [eco::block]
  set new [dict create]
  foreach inst $eco::created {
    dict set new [$inst getName] 1
  }
  set eco::created_names $new
  set points [dict create]
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $eco::created {
      set sx 0.0
      set sy 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          set name [$other_inst getName]
          if {[dict exists $new $name]} {
            if {![dict exists $points $name]} continue
            lassign [dict get $points $name] x y
          } else {
            lassign [eco::pin_point $other] x y
          }
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr count
        }
      }
      if {$count} {
        dict set points [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }
  }
  foreach inst $eco::created {
    if {![dict exists $points [$inst getName]]} {
      error "eco: no place for [$inst getName], which joins no placed cell"
    }
    lassign [dict get $points [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
  }

  # Held cells: everything placed that is not new.
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]] || ![$inst isPlaced] || [$inst isFixed]} continue
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
  # Around the registers that the change touches the rows and tracks are full, so the new cells are spread by a
  # global placement of theirs alone, at the level's density, before they are legalized.
  if {[info exists ::env(ECO_PLACE_DENSITY)] && $::env(ECO_PLACE_DENSITY) > 0} {
    global_placement -skip_initial_place -incremental -density $::env(ECO_PLACE_DENSITY) \
      {*}[expr {[info exists ::env(ECO_PLACE_ARGS)] ? $::env(ECO_PLACE_ARGS) : {}}]
  }
  detailed_placement

  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved 0.0
  foreach inst $eco::created {
    lassign [dict get $points [$inst getName]] x y
    set box [$inst getBBox]
    set moved [expr {max($moved, abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y))}]
  }
  puts [format "eco: %d new cells placed, legalized at most %.1f um from their targets" [llength $eco::created] \
    [expr {$moved / [$block getDbUnitsPerMicron]}]]
}

# TAPS
# A net of the earlier layout that the patch reads may be the root of a buffer tree that repair built, as the
# synchronized reset is. Each input of a new cell on such a net moves to the net in that tree, behind buffers only,
# whose driver is nearest to the cell, so that the tree keeps its shape and the new load hangs near its leaves.
proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco::tree_nets {net} {
  set nets [list $net]
  set work [list $net]
  while {[llength $work]} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $eco::created_names [$inst getName]]} continue
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend work [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc eco_retap {} {
  set moved 0
  set trees [dict create]
  foreach name [dict keys $eco::created_names] {
    set inst [[eco::block] findInst $name]
    if {[[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $::eco::pins_before [$net getName]]} continue
      if {![dict exists $trees [$net getName]]} {
        dict set trees [$net getName] [eco::tree_nets $net]
      }
      set candidates [dict get $trees [$net getName]]
      if {[llength $candidates] < 2} continue
      set best $net
      set best_distance 1e30
      foreach candidate $candidates {
        set driver [eco::driver $candidate]
        if {$driver eq ""} continue
        set other [$driver getBBox]
        set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  puts "eco: $moved inputs of new cells moved to the nearest net of their buffer tree"
}

# REPAIR
# The copied gates have the sizes that synthesis gave them on ideal wires. Repair sizes them and buffers their nets,
# while every cell of the earlier layout keeps its size and place.
proc eco_repair {} {
  set block [eco::block]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $eco::created_names [$inst getName]] || ![$inst isPlaced] || [$inst isFixed]} continue
    lappend held $inst
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
  # Nets of the earlier layout that the patch left as they were keep their buffering as well: only the new nets and
  # those that the patch joins are repaired.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || ![dict exists $::eco::pins_before [$net getName]]} continue
    if {[dict get $::eco::pins_before [$net getName]] ne [eco::net_pins $net]} continue
    lappend held_nets $net
    $net setDoNotTouch 1
  }
  # The routed layout keeps its global routes, so the new nets are routed globally as well and every net is timed
  # on global routes: on placement estimates the long wires of the earlier layout read tens of ps worse than
  # routed, and repair stopped at those ends, which it may not change.
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "eco: before repair, setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  # Repair goes by the worst end, and ends that the patch did not touch may not change, so during the repair every
  # end but the patch's registers is set false in this session (the written constraints are the level's own).
  set patched [dict create]
  foreach name [concat $eco::sinks [lmap entry $eco::registers { [lindex $entry 0] getName }]] {
    dict set patched $name 1
  }
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $patched [$inst getName]]} continue
    if {[$master isSequential] || [$master isBlock]} {
      lappend others [$inst getName]
    }
  }
  set other_ends [get_pins -of_objects [get_cells $others] -filter "direction == input"]
  set_false_path -to $other_ends
  set_false_path -to [all_outputs]
  puts [format "eco: repair on the %d patched registers; %d other ends set aside" [dict size $patched] \
    [llength $other_ends]]
  puts [format "eco: patched ends before repair, setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "eco: patched ends after repair, setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  unset_path_exceptions -to $other_ends
  unset_path_exceptions -to [all_outputs]
  puts [format "eco: after repair, setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -fields {fanout cap slew} -digits 1
  foreach inst $held {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# CLOCK AND SCAN OF THE NEW REGISTERS
# A new register takes the clock net of the nearest register of its module on the same clock port, and enters that
# register's scan chain just before it: it takes that register's scan input and scan enable, and its output becomes
# that register's scan input.
proc eco_join_registers {} {
  set block [eco::block]
  foreach entry $eco::registers {
    lassign $entry inst clock data
    set name [$inst getName]
    set module [join [lrange [split $name .] 0 end-1] .]
    set box [$inst getBBox]
    set best ""
    set best_distance 1e30
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isSequential]} continue
      if {![string match "$module.*" [$other getName]]} continue
      if {[lsearch -exact [lmap e $eco::registers { lindex $e 0 }] $other] >= 0} continue
      set other_clock [[$other findITerm CLK] getNet]
      if {$other_clock eq "NULL" || [$other findITerm SI] eq "NULL"} continue
      if {[eco::clock_root $other_clock] ne $clock} continue
      set other_box [$other getBBox]
      set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no register of $module on $clock next to $name"
    }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    set scan_in [$best findITerm SI]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $chain_net
    set output [eco::net [list new_register $name QN]]
    $scan_in connect $output
    puts [format "eco: %s clocked and scanned beside %s (%.1f um)" $name [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# The clock port at the root of a clock net, through buffers and inverters only; empty behind a clock gate.
proc eco::clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}
