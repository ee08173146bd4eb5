# PIN ORDER
# Every pin is on the south edge. The data pins are interleaved by bit: each slice holds the four clients' write
# data and read data of one bit, so a bank's request mux and a client's response mux take their inputs from
# neighbouring pins. The byte enables lead each byte of slices.
set block [ord::get_db_block]
set order {}

foreach bank {0 2} {
  foreach chain {0 1 2 3} {
    set index [expr {8 + 4 * $bank + $chain}]
    lappend order "scan_in\[$index\]" "scan_out\[$index\]"
  }
}

proc add_slices {first_byte last_byte} {
  upvar order order
  for {set byte $first_byte} {$byte <= $last_byte} {incr byte} {
    foreach client {0 1 2 3} {
      lappend order "c${client}_req_be\[$byte\]"
    }
    for {set bit [expr {8 * $byte}]} {$bit < 8 * ($byte + 1)} {incr bit} {
      foreach client {0 1 2 3} {
        lappend order "c${client}_req_wdata\[$bit\]"
      }
      foreach client {0 1 2 3} {
        lappend order "c${client}_rsp_rdata\[$bit\]"
      }
    }
  }
}
add_slices 0 15

# Client control, clocks, resets, error outputs, control port and the top's own scan chains sit in the middle,
# below the foot of the spine.
foreach name {req_valid req_write} {
  foreach client {0 1 2 3} {
    lappend order "c${client}_$name"
  }
}
for {set bit 0} {$bit < 12} {incr bit} {
  foreach client {0 1 2 3} {
    lappend order "c${client}_req_addr\[$bit\]"
  }
}
foreach name {req_ready rsp_valid rsp_status\[0\] rsp_status\[1\]} {
  foreach client {0 1 2 3} {
    lappend order "c${client}_$name"
  }
}
lappend order rst_n clk aclk aresetn err_ce err_ue err_repair
foreach {channel signals} {
  aw {awvalid awready awaddr:12}
  w {wvalid wready wdata:32 wstrb:4}
  b {bvalid bready bresp:2}
  ar {arvalid arready araddr:12}
  r {rvalid rready rdata:32 rresp:2}
} {
  foreach signal $signals {
    lassign [split $signal :] name width
    if {$width eq ""} {
      lappend order "s_axil_$name"
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend order "s_axil_$name\[$bit\]"
      }
    }
  }
}
lappend order scan_en
for {set chain 0} {$chain < 8} {incr chain} {
  lappend order "scan_in\[$chain\]" "scan_out\[$chain\]"
}

add_slices 16 31

foreach bank {1 3} {
  foreach chain {0 1 2 3} {
    set index [expr {8 + 4 * $bank + $chain}]
    lappend order "scan_in\[$index\]" "scan_out\[$index\]"
  }
}

# The list must name every signal port exactly once.
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set missing {}
foreach name $ports {
  if {$name ni $order} {
    lappend missing $name
  }
}
set unknown {}
foreach name $order {
  if {$name ni $ports} {
    lappend unknown $name
  }
}
if {[llength $missing] || [llength $unknown] || [llength $order] != [llength [lsort -unique $order]]} {
  error "pin order does not match the ports: missing [lrange $missing 0 9], unknown [lrange $unknown 0 9]"
}

# PIN POSITIONS
# Equal steps along the south edge, with the layer turning M3, M5, M7, so that pins on one layer are three steps
# apart. At 2,410 pins over 231 um that is 0.29 um, about eight M3, six M5 or four M7 tracks.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set left [expr {[$die xMin] / double($dbu) + 1.0}]
set right [expr {[$die xMax] / double($dbu) - 1.0}]
set step [expr {($right - $left) / ([llength $order] - 1)}]
set layers {M3 M5 M7}
set index 0
foreach name $order {
  set x [expr {$left + $index * $step}]
  place_pin -pin_name $name -layer [lindex $layers [expr {$index % 3}]] -location [list $x 0] -force_to_die_boundary
  incr index
}
puts "Pins: [llength $order] on the south edge, step [format %.4f $step] um"
