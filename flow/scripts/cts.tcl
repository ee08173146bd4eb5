# CLOCK WIRES
# The tree is routed on M5 and above, whose resistance is well below the
# platform's estimate for clock wires.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM CLOCK PINS
# The macros come off the clock net here and go back on the register tree
# after it is built, so that the builder does not give them a branch of their
# own, clocked apart from the registers that they talk to.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "macro [$inst getName] has no clock pin on a net"
  }
  $pin disconnect
  incr count
}
puts "SRAM clock pins taken off the clock: $count"
