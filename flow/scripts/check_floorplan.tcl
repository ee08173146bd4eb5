# TARGETS
# The specification's floorplan and scan targets for each level. A placed
# design or a flow setting that breaks one of them fails the check.
set targets {
  ocm_bank {
    max_width 90 max_height 350 min_aspect 3.8 max_aspect 4.2
    min_utilization 45 max_utilization 65
    macro_count 12 macro_orient MY macro_halo 1.0
    pin_edge east pin_layers {M4 M6}
    top_layer M6
    chains 4 chain_length 1000
  }
  ocm {
    max_width 240 max_height 760 min_aspect 2.8 max_aspect 3.6
    min_utilization 0 max_utilization 100
    macro_count 4 macro_orient {u_bank0 R0 u_bank1 MY u_bank2 R0 u_bank3 MY} macro_halo 0.0
    max_pair_gap 10
    pin_edge south pin_layers {M3 M5 M7}
    top_layer M7
    chains 24 chain_length 1000
  }
}

set level $::env(DESIGN_NAME)
set target [dict get $targets $level]
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "ok   $text"
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# FLOW SETTINGS
if {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer]} {
  pass "top routing layer $::env(MAX_ROUTING_LAYER)"
} else {
  fail "top routing layer is $::env(MAX_ROUTING_LAYER), the specification's is [dict get $target top_layer]"
}

# OUTLINE
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$height / $width}]
if {$width > [dict get $target max_width] || $height > [dict get $target max_height]} {
  fail [format "outline %.2f x %.2f um exceeds %s x %s um" $width $height \
    [dict get $target max_width] [dict get $target max_height]]
} else {
  pass [format "outline %.2f x %.2f um" $width $height]
}
if {$aspect < [dict get $target min_aspect] || $aspect > [dict get $target max_aspect]} {
  fail [format "aspect ratio %.2f outside %s to %s" $aspect [dict get $target min_aspect] [dict get $target max_aspect]]
} else {
  pass [format "aspect ratio %.2f" $aspect]
}

# UTILIZATION
set macros {}
set cells {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * ($macro_area + $cell_area) / $core_area}]
if {$utilization < [dict get $target min_utilization] || $utilization > [dict get $target max_utilization]} {
  fail [format "utilization %.1f%% outside %s to %s%%" $utilization \
    [dict get $target min_utilization] [dict get $target max_utilization]]
} else {
  pass [format "utilization %.1f%% (macros %.0f um2, cells %.0f um2, core %.0f um2)" \
    $utilization $macro_area $cell_area $core_area]
}

# MACROS
if {[llength $macros] != [dict get $target macro_count]} {
  fail "[llength $macros] macros, the floorplan has [dict get $target macro_count]"
} else {
  pass "[llength $macros] macros"
}
set orient [dict get $target macro_orient]
foreach inst $macros {
  set name [$inst getName]
  if {[llength $orient] == 1} {
    set wanted $orient
  } elseif {[dict exists $orient $name]} {
    set wanted [dict get $orient $name]
  } else {
    fail "macro $name has no place in the floorplan"
    continue
  }
  if {[$inst getOrient] ne $wanted} {
    fail "macro $name is [$inst getOrient], the floorplan has $wanted"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
}
pass "macro orientations checked"

# KEEP-OUTS
# No standard cell may lie within the halo of a macro or in a channel that a
# placement blockage keeps free.
set halo [expr {round([dict get $target macro_halo] * [$block getDefUnits])}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 5} {
        puts "     [$inst getName] lies in the keep-out of $name"
      }
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells lie in macro halos or blocked channels"
} else {
  pass "no cell in [llength $keepouts] keep-outs"
}

# MACRO PAIRS
# The north pair of partitions stands at most max_pair_gap above the south pair.
if {[dict exists $target max_pair_gap]} {
  set south [[$block findInst u_bank0] getBBox]
  set north [[$block findInst u_bank2] getBBox]
  set gap [microns [expr {[$north yMin] - [$south yMax]}]]
  if {$gap < 0 || $gap > [dict get $target max_pair_gap]} {
    fail [format "north pair stands %.2f um above the south pair" $gap]
  } else {
    pass [format "north pair %.2f um above the south pair" $gap]
  }
}

# PINS
set edge [dict get $target pin_edge]
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side ""
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box yMax] >= [$die yMax]} { set side north }
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {$side ne $edge || $layer ni [dict get $target pin_layers]} {
        if {$misplaced < 5} {
          puts "     pin [$bterm getName] on $layer, [expr {$side eq {} ? {inside} : $side}] edge"
        }
        incr misplaced
      }
    }
  }
}
if {$misplaced} {
  fail "$misplaced pin shapes off the $edge edge or off [dict get $target pin_layers]"
} else {
  pass "$signal_pins signal pins on the $edge edge, on [dict get $target pin_layers]"
}

# SCAN CHAINS
# A chain runs from scan_in[j] through the SI pin and QN output of each scan
# flop to scan_out[j]. Buffers and inverters on the way are followed, because
# repair puts them on outputs that also feed logic, and a partition is crossed
# from its scan_in[k] pin to its scan_out[k]. Every flop must be a scan flop
# on exactly one chain, and a chain keeps to one clock.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return unknown
    }
    set net [$next getNet]
  }
  return unknown
}

# Scan loads behind a net: SI pins, partition scan inputs and scan_out ports.
proc scan_loads {net} {
  set loads {}
  set frontier [list $net]
  set seen [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend loads [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [$inst getMaster]
        if {$pin eq "SI"} {
          lappend loads [list flop $inst]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
          lappend loads [list partition $iterm]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
          foreach output [$inst getITerms] {
            set output_net [$output getNet]
            if {[$output isOutputSignal] && $output_net ne "NULL" && $output_net ni $seen} {
              lappend next $output_net
              lappend seen $output_net
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $loads
}

set flops {}
foreach inst $cells {
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set plain 0
dict for {name count} $flops {
  if {![string match SDF* [[[$block findInst $name] getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flops have no scan input"
}

set chain_count [dict get $target chains]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set partitions {}
  set end ""
  set steps 0
  while {$net ne "NULL" && [incr steps] <= 4 * [dict get $target chain_length]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "flop"} {
      incr length
      dict incr flops [$item getName]
      dict set clocks [clock_source [$item findITerm CLK]] 1
      set net [[$item findITerm QN] getNet]
    } elseif {$kind eq "partition"} {
      set inst [$item getInst]
      lappend partitions [$inst getName]
      set output [$inst findITerm [string map {scan_in scan_out} [[$item getMTerm] getName]]]
      dict set clocks [clock_source [$inst findITerm clk]] 1
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    } else {
      set end $item
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at '$end' after $length flops"
  } elseif {$length > [dict get $target chain_length]} {
    fail "chain $chain holds $length flops"
  } elseif {[dict size $clocks] != 1} {
    fail "chain $chain mixes clocks [dict keys $clocks]"
  } else {
    set through [expr {[llength $partitions] ? " at this level, through [join $partitions {, }]," : ""}]
    pass "chain $chain: $length flops$through on [dict keys $clocks]"
  }
}
set unchained 0
set repeated 0
dict for {name count} $flops {
  if {$count == 0} { incr unchained }
  if {$count > 1} { incr repeated }
}
if {$unchained || $repeated} {
  fail "$unchained flops on no chain, $repeated on more than one"
} else {
  pass "[dict size $flops] flops, each on one chain"
}

# RESULT
if {$failures} {
  puts "floorplan check of $level: $failures failed"
  exit 1
}
puts "floorplan check of $level: passed"
exit 0
