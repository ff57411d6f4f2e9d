# Worst setup paths of a stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(BINNER_STAGE)] ? $::env(BINNER_STAGE) : "3_place"}]
load_design $stage.odb 3_place.sdc
set clocks ideal
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
  set clocks propagated
}

# Time a globally routed stage on its routes, as the flow's repair does
set estimate placement
if {[string match 5_* $stage]} {
  set estimate global_routing
}
estimate_parasitics -$estimate

set corner slow
set report_file $::env(BINNER_REPORT)
set report [open $report_file w]
puts $report "# Written by flow/report_place.tcl from $stage.odb, $estimate estimates, $clocks clocks"
close $report

# Report under the flow's constraints, then under the functional mode's
foreach sdc [list $::env(BINNER_SDC) $::env(BINNER_ROOT)/constraints/binner_func.sdc] {
  read_sdc $sdc
  estimate_parasitics -$estimate
  set paths_file $report_file.paths
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format summary > $paths_file
  set paths [open $paths_file]
  set lines [split [string trim [read $paths]] "\n"]
  close $paths
  file delete $paths_file

  set report [open $report_file a]
  puts $report "\n[file tail $sdc]"
  puts $report [format "setup at %s: WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner]]
  puts $report [format "hold at fast: WNS %.3f ns" [sta::worst_slack -min -scene fast]]
  puts $report "20 worst setup paths at $corner"
  puts $report [join [lrange $lines 0 21] "\n"]
  close $report
}

# Show the worst functional path in full
report_checks -path_delay max -scenes $corner -group_path_count 1 -sort_by_slack -format full_clock \
  -fields {capacitance slew fanout} >> $report_file
puts [exec cat $report_file]
