# SUPPLY PINS
# The grid also makes pins of the follow-pin rails where they reach the die
# edge, all in one pin with the straps. The pin is made again with the shapes
# on PDN_PIN_LAYER alone, and the rails stay plain wires.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set shapes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $::env(PDN_PIN_LAYER)} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
    set kept [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $kept {*}$shape
    }
    $kept setPlacementStatus $status
  }
}

# PIN ORDER
# Every bus is spread evenly over the pin span, so that the bits of different
# buses that belong together (a byte and its enable, a write bit and its read
# bit) stand side by side. Single-bit ports sit in the middle of the span.
set dbu [$block getDefUnits]

set ports {}
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    lappend ports [list 0.5 $name]
  }
}
dict for {bus bits} $buses {
  set width [expr {[tcl::mathfunc::max {*}$bits] + 1}]
  foreach bit $bits {
    lappend ports [list [expr {($bit + 0.5) / $width}] "$bus\[$bit\]"]
  }
}
set ports [lsort -real -index 0 [lsort -dictionary -index 1 $ports]]

# TRACKS
# The pins alternate between the layers of PIN_LAYERS, on tracks of the pin
# edge that no supply strap of that layer covers.
set edge $::env(PIN_EDGE)
set layers $::env(PIN_LAYERS)
set die [$block getDieArea]
if {$edge in {east west}} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
} else {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
}
set half_span [expr {round($::env(PIN_SPAN) * $dbu / 2)}]
set pin_length [expr {round($::env(PIN_LENGTH) * $dbu)}]

proc strap_keepouts {layer edge} {
  set keepouts {}
  # Wide straps need more than the least spacing, so a pitch is added.
  set spacing [expr {[$layer getSpacing] + [$layer getPitch]}]
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {$edge in {east west}} {
          lappend keepouts [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        } else {
          lappend keepouts [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        }
      }
    }
  }
  return [lsort -unique $keepouts]
}

set free_tracks {}
foreach layer_name $layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set coordinates [expr {$edge in {east west} ? [$grid getGridY] : [$grid getGridX]}]
  set keepouts [strap_keepouts $layer $edge]
  set half_width [expr {[$layer getWidth] / 2}]
  set tracks {}
  foreach coordinate $coordinates {
    if {abs($coordinate - $middle) > $half_span} continue
    set covered 0
    foreach keepout $keepouts {
      if {$coordinate + $half_width > [lindex $keepout 0] && $coordinate - $half_width < [lindex $keepout 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend tracks $coordinate
    }
  }
  dict set free_tracks $layer_name $tracks
}

# PLACEMENT
set layer_count [llength $layers]
set index 0
foreach port $ports {
  dict lappend assigned [lindex $layers [expr {$index % $layer_count}]] [lindex $port 1]
  incr index
}

foreach layer_name $layers {
  set names [dict get $assigned $layer_name]
  set tracks [dict get $free_tracks $layer_name]
  set count [llength $names]
  if {$count * 2 > [llength $tracks]} {
    error "pin span holds [llength $tracks] free $layer_name tracks for $count pins"
  }
  set width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($dbu)}]
  for {set k 0} {$k < $count} {incr k} {
    set track [lindex $tracks [expr {round(($k + 0.5) * [llength $tracks] / double($count) - 0.5)}]]
    switch $edge {
      east  { set location [list [expr {([$die xMax] - $pin_length / 2.0) / $dbu}] [expr {$track / double($dbu)}]] }
      west  { set location [list [expr {([$die xMin] + $pin_length / 2.0) / $dbu}] [expr {$track / double($dbu)}]] }
      north { set location [list [expr {$track / double($dbu)}] [expr {([$die yMax] - $pin_length / 2.0) / $dbu}]] }
      south { set location [list [expr {$track / double($dbu)}] [expr {([$die yMin] + $pin_length / 2.0) / $dbu}]] }
    }
    if {$edge in {east west}} {
      set size [list [expr {$pin_length / double($dbu)}] $width]
    } else {
      set size [list $width [expr {$pin_length / double($dbu)}]]
    }
    place_pin -pin_name [lindex $names $k] -layer $layer_name -location $location -pin_size $size
  }
  puts "pins on $layer_name: $count on [llength $tracks] free tracks"
}
