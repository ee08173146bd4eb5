# Writes the worst and total slack of each corner, for setup and for hold,
# to the stage's part of the level's stage report.
proc report_stage_slack {stage} {
  set file [open $::env(REPORTS_DIR)/slack_$stage.txt w]
  foreach corner [sta::corners] {
    set corner_name [$corner name]
    set line [format "%-13s %-5s" $stage $corner_name]
    foreach kind {max min} {
      sta::with_output_to_variable text {
        report_checks -path_delay $kind -corner $corner_name -format end -group_path_count 1000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint -digits 1
      }
      set worst 1e30
      set total 0.0
      set failing 0
      foreach row [split $text "\n"] {
        if {![regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $row -> slack]} continue
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      append line [format "  %s wns %7.1f tns %8.1f failing %5d" \
        [expr {$kind eq "max" ? "setup" : "hold"}] $worst $total $failing]
    }
    puts $file $line
  }
  close $file
}
