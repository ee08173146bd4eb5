# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same size and threshold. The two
# masters differ in their pins, so each flop is made anew under its own name
# and its nets are joined again. SE goes to scan_en now, SI at stitching.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> size suffix]} continue
  set twin [$db findMaster SDFHx${size}_$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setDoNotTouch $dont_touch
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "not swapped: [$inst getName] ([$master getName])"
    incr remaining
  }
}
puts "scan flops: $swapped swapped, $remaining other sequential cells"
if {$remaining} {
  error "flops without a scan twin remain"
}
