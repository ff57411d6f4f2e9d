# Binner timing views for one corner and mode

set corner $::env(BINNER_VIEWS_CORNER)
set mode $::env(BINNER_VIEWS_MODE)
set views $::env(BINNER_VIEWS_DIR)

# Read this corner's Liberty alone, so that no other corner's delays mix in
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BINNER_VIEWS_ODB)
read_spef $views/binner_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(BINNER_VIEWS_SDC)
set_propagated_clock [all_clocks]

# Record the mean clock arrival, which the port budgets count from
set arrival [mean_clock_arrival clk]
set handle [open $views/work/arrival_${mode}_$corner.txt w]
puts $handle "clk $arrival"
close $handle
puts [format "Mean clock arrival at the %s corner in %s: %.4f ns" $corner $mode $arrival]
write_sdc -no_timestamp -digits 4 $views/work/binner_${mode}_$corner.sdc

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing model from the functional mode
if {$mode eq "func"} {
  write_timing_model -library_name binner_$corner -cell_name binner $views/binner_$corner.lib
  puts "Timing model written: $views/binner_$corner.lib"
}
