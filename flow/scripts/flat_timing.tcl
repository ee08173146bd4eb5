# LIBRARIES AND NETLISTS
# Both levels are read as netlists, so the partitions' own Liberty models and abstract stay out. One corner is
# loaded in a session: setup is judged at the slow corner and hold at the fast one. The libraries must hold every
# threshold voltage that either level uses.
set corner $::env(FLAT_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  if {[string match *$::env(FLAT_BLOCK)_* [file tail $library]]} continue
  read_liberty $library
}
foreach macro $::env(FLAT_MACROS) {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[string match *$::env(FLAT_BLOCK)* [file tail $lef]]} continue
  read_lef $lef
}
foreach macro $::env(FLAT_MACROS) {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(DESIGN_NAME)

# PARTITION COPIES
# The copies and their orientations are taken from the top's final DEF. They are read before the constraints, whose
# port budgets leave out the copies' registers.
set instances {}
set def [open $::env(FLAT_TOP_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp "^\\s*- (\\S+) $::env(FLAT_BLOCK) .*\\) (\\S+) ;" $line -> name orientation]} {
    lappend instances $name
    set orientations($name) [string map {FN MY FS MX N R0 S R180 FE MX90 FW MY90 E R270 W R90} $orientation]
  }
  if {[string match "END COMPONENTS*" $line]} break
}
close $def
set instances [lsort $instances]
if {![llength $instances]} {
  error "no copy of $::env(FLAT_BLOCK) in $::env(FLAT_TOP_DEF)"
}
proc copy_of {pin instances} {
  foreach name $instances {
    if {[string match $name/* $pin]} {
      return $name
    }
  }
  return ""
}

# PARASITICS
# The partition's parasitics hold for each placed copy, since mirroring changes no wire. They are read before the
# constraints, so that the mean clock arrival of the port budgets counts the wires, as in the sign-off.
read_spef $::env(FLAT_TOP_SPEF)
foreach name $instances {
  read_spef -path $name $::env(FLAT_BLOCK_SPEF)
}

# CONSTRAINTS
# The sign-off times the top with the partitions as macros, so its port budgets count from the mean clock arrival
# over the top's own registers. The SDC is read from a copy that, right after it sources the sign-off's helper,
# makes the helper's register list leave out every register under a copy, and records the reference pin it picks.
proc top_registers_only {} {
  foreach command {::clock_arrival::sinks ::clock_arrival::mean ::at_mean_arrival} {
    if {[info procs $command] eq ""} {
      error "the SDC's helper defines no $command, so the port budgets can't leave out the copies' registers"
    }
  }
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {corner pins} [::clock_arrival::all_sinks $clock] {
      set top [dict filter $pins script {pin time} { expr {[copy_of [get_full_name $pin] $::instances] eq ""} }]
      if {[dict size $top]} {
        dict set found $corner $top
        set ::top_mean($clock) [list [dict size $top] [dict size $pins] [::clock_arrival::mean $top]]
      }
    }
    if {![dict size $found]} {
      error "no register of clock $clock outside the copies, so its port budgets have no mean arrival"
    }
    return $found
  }
  rename ::at_mean_arrival ::at_mean_arrival_over_top
  proc ::at_mean_arrival {clock} {
    set words [::at_mean_arrival_over_top $clock]
    if {[set at [lsearch -exact $words -reference_pin]] < 0} {
      error "at_mean_arrival gave clock $clock no reference pin"
    }
    set ::top_reference($clock) [get_full_name [lindex $words $at+1]]
    return $words
  }
}

set sdc_copy [file rootname $::env(FLAT_REPORT)].sdc
set source {}
set in [open $::env(FLAT_SDC)]
set out [open $sdc_copy w]
while {[gets $in line] >= 0} {
  puts $out $line
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    lappend source $line
    puts $out "top_registers_only ;# flat timing: the port budgets count from the top's own registers"
  }
}
close $in
close $out
if {[llength $source] != 1} {
  error "$::env(FLAT_SDC) sources the sign-off's helper sdc.tcl [llength $source] times, expected once"
}
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
if {![array size top_reference]} {
  error "$::env(FLAT_SDC) asks at_mean_arrival for no clock"
}

# SRAM DERATE
# The top's constraints derate every cell by the 5% OCV. The SRAMs have a typical view only, so the partition's
# constraints give them 10%, as the sign-off does. Those lines are taken from the partition's constraints and run here.
set derate_lines {}
set in [open $::env(FLAT_DERATE_SDC)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*set\s+sram_cells\s} $line] || [regexp {^\s*set_timing_derate\s.*\$sram_cells\s*$} $line]} {
    lappend derate_lines $line
  }
}
close $in
if {[llength $derate_lines] != 3} {
  error "$::env(FLAT_DERATE_SDC) holds [llength $derate_lines] lines of the SRAM derate, expected 3 (the cells, early and late)"
}
foreach line $derate_lines {
  eval $line
}
set sram_names [lsort [lmap lib_cell $sram_cells { get_name $lib_cell }]]
set sram_instances {}
foreach name $sram_names {
  lappend sram_instances {*}[get_cells -hierarchical -quiet -filter "ref_name == $name"]
}
if {![llength $sram_cells] || ![llength $sram_instances]} {
  error "the SRAM derate of $::env(FLAT_DERATE_SDC) matches [llength $sram_cells] library cells and [llength $sram_instances] instances"
}
set derate_summary [format "derate     %s on %d instances of %s" \
  [join [lmap line [lrange $derate_lines 1 end] { lindex [regexp -inline -- {-(early|late)\s+\S+} $line] 0 }] ", "] \
  [llength $sram_instances] [join $sram_names " "]]

# REPORT HEADER
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$kind eq "max" ? "setup" : "hold"}]
set report [open $::env(FLAT_REPORT) w]
puts $report [format "FLAT %s AT %s (ps), %s" [string toupper $check] [expr {$corner eq "slow" ? "SS" : "FF"}] \
  $::env(FLAT_EXTRACTION)]
foreach {role level file} [list \
    netlist $::env(DESIGN_NAME) $::env(FLAT_TOP_NETLIST) netlist $::env(FLAT_BLOCK) $::env(FLAT_BLOCK_NETLIST) \
    parasitics $::env(DESIGN_NAME) $::env(FLAT_TOP_SPEF) parasitics $::env(FLAT_BLOCK) $::env(FLAT_BLOCK_SPEF)] {
  puts $report [format "%-10s %-8s %s %s sha256 %s" $role $level $file \
    [clock format [file mtime $file] -format "%Y-%m-%dT%H:%M:%S"] [lindex [exec sha256sum $file] 0]]
}
puts $report $derate_summary
# The sign-off sees the copies as macros, so its port budgets count from the top's own registers alone; so do these.
foreach clock [lsort [array names top_reference]] {
  lassign $top_mean($clock) count all mean
  puts $report [format "budgets    %-8s mean arrival %.1f over %d of %d registers (the top's own), reference %s" \
    $clock $mean $count $all $top_reference($clock)]
}

# ANNOTATION
# Every net with a load must have parasitics, which also proves that the SPEF names (escapes, divider) match the
# netlists. A driver without a load (an unused input port, a full adder's unused carry, a spare tie cell) has no
# wire in either extraction and is left out, as is an output that no net joins (a spare cell's).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed 0
set found 0
set unloaded 0
set unannotated {}
foreach line [split [string trimright $annotation] \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr found $count
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    error "unexpected line in the annotation report: '$line'"
  }
  incr listed
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "annotation report names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    incr unloaded
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend unannotated [get_full_name $net]
  } else {
    incr unloaded
  }
}
if {$listed != $found} {
  error "annotation report counts $found drivers and lists $listed"
}
puts $report [format "annotation %d nets without parasitics, %d drivers without a load left out" \
  [llength $unannotated] $unloaded]
if {[llength $unannotated]} {
  close $report
  foreach net [lrange $unannotated 0 9] {
    puts "unannotated net $net"
  }
  error "[llength $unannotated] nets with a load have no parasitics"
}

# SLACK BY PARTITION COPY
# Each endpoint counts once, with its worst path, in the group of its start and end: request (top to the copy),
# inside the copy, response (copy to top) or top. Request, inside and response together make the read path.
set groups {}
foreach path [find_timing_paths -path_delay $kind -group_path_count 10000000 -endpoint_path_count 1] {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [copy_of [get_full_name $start_pin] $instances]
  set end [copy_of [get_full_name $end_pin] $instances]
  if {$start eq "" && $end eq ""} {
    set group "top"
  } elseif {$start eq $end} {
    set group "$end inside"
  } elseif {$end ne ""} {
    set group "$end request"
  } else {
    set group "$start response"
  }
  set slack [get_property $path slack]
  if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
    set worst_path($group) [list $start_pin $end_pin]
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [list $slack 0.0 0 0]
  }
  lassign [dict get $groups $group] worst total failing count
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
  incr count
  dict set groups $group [list $worst $total $failing $count]
}

puts $report [format "%-12s %-6s %-10s %8s %8s %10s %8s" copy orient group ends wns tns failing]
foreach name [concat $instances top] {
  set parts [expr {$name eq "top" ? {{}} : {request inside response}}]
  set all_worst 1e30
  set all_total 0.0
  set all_failing 0
  foreach part $parts {
    set group [string trim "$name $part"]
    if {![dict exists $groups $group]} continue
    lassign [dict get $groups $group] worst total failing count
    puts $report [format "%-12s %-6s %-10s %8d %8.1f %10.1f %8d" $name \
      [expr {$name eq "top" ? "-" : $orientations($name)}] [expr {$part eq "" ? "all" : $part}] \
      $count $worst $total $failing]
    set all_worst [expr {min($all_worst, $worst)}]
    set all_total [expr {$all_total + $total}]
    incr all_failing $failing
  }
  if {$name ne "top"} {
    puts $report [format "%-12s %-6s %-10s %8s %8.1f %10.1f %8d" $name $orientations($name) all - \
      $all_worst $all_total $all_failing]
  }
}
close $report

# WORST PATHS
# The worst request and response path of each copy, with the clock paths at both ends.
set paths [open $::env(FLAT_PATHS) w]
close $paths
foreach group [lsort [array names worst_path]] {
  lassign $worst_path($group) start_pin end_pin
  set paths [open $::env(FLAT_PATHS) a]
  puts $paths "\n#### $group"
  close $paths
  report_checks -path_delay $kind -from $start_pin -to $end_pin -format full_clock_expanded -digits 1 \
    -fields {slew cap fanout} >> $::env(FLAT_PATHS)
}

# PATHS THROUGH AN ECO'S CELLS
# FLAT_ECO_CELLS names the cells that an ECO added (patterns of the top's cell names). The worst path through their
# pins is reported apart, in the slack report and with its clock paths; a pattern that matches nothing fails.
if {[info exists ::env(FLAT_ECO_CELLS)] && [string trim $::env(FLAT_ECO_CELLS)] ne ""} {
  set eco_cells {}
  foreach pattern $::env(FLAT_ECO_CELLS) {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      error "FLAT_ECO_CELLS: '$pattern' matches no cell of $::env(DESIGN_NAME)"
    }
    lappend eco_cells {*}$found
  }
  set eco_paths [find_timing_paths -path_delay $kind -through [get_pins -of_objects $eco_cells] \
    -group_path_count 1 -sort_by_slack]
  set report [open $::env(FLAT_REPORT) a]
  if {![llength $eco_paths]} {
    close $report
    error "no timed path runs through the [llength $eco_cells] cells of FLAT_ECO_CELLS"
  }
  set path [lindex $eco_paths 0]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  puts $report [format "eco        %d cells, worst %s through them %.1f, from %s to %s" [llength $eco_cells] $check \
    [get_property $path slack] [get_full_name $start_pin] [get_full_name $end_pin]]
  close $report
  set paths [open $::env(FLAT_PATHS) a]
  puts $paths "\n#### through the ECO's cells"
  close $paths
  report_checks -path_delay $kind -through [get_pins -of_objects $eco_cells] -format full_clock_expanded -digits 1 \
    -fields {slew cap fanout} >> $::env(FLAT_PATHS)
}
