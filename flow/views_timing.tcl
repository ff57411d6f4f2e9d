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

# Record the clock arrival at each register that a port budget counts from:
# late for -max delays, early for -min, as the budgets are timed here
set constraints $views/work/binner_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $constraints
set handle [open $constraints]
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} [read $handle]]]
close $handle
set handle [open $views/work/arrival_${mode}_$corner.txt w]
foreach reference $references {
  regexp -- {\{([^\}]*)\}} $reference -> name
  set pin [get_pins $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $handle "$name $late $early"
  puts [format "Clock arrival at %s, %s corner, %s: late %.4f ns, early %.4f ns" $name $corner $mode $late $early]
}
close $handle

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the mode's timing model; only shift has arcs of scan_en, which func holds at 0
set model [expr {$mode eq "func" ? "binner_$corner" : "binner_${mode}_$corner"}]
write_timing_model -library_name $model -cell_name binner $views/$model.lib
puts "Timing model written: $views/$model.lib"
