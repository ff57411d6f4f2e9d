# Binner scan insertion

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]

# Remove the buffers that ABC left in the netlist
remove_buffers

# Swap every flop for its scan twin. This runs on the bare netlist, because
# scan_replace crashes on ihp-sg13g2 once a power grid exists.
scan_replace

set flops {}
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "sg13g2_slgcp_*" [$master getName]]} continue
  if {[$inst findITerm SCD] eq "NULL"} {
    utl::error FLW 901 "[$inst getName] ([$master getName]) has no scan twin"
  }
  lappend flops $inst
}
puts "Scan flops: [llength $flops]"

# Order the flops by unit along the data flow
set unit_order {
  {u_reset* u_ingress*}
  {u_edge_table* seg_store_* link_* row_table_*}
  {u_entry_sort*}
  {u_merge* active_*}
  {gen_lane*}
  {u_piece_sort*}
  {u_strip_emitter*}
  {u_memory_test* u_status* *}
}
set ordered {}
set taken {}
foreach patterns $unit_order {
  set count 0
  foreach pattern $patterns {
    set group {}
    foreach inst $flops {
      set name [string map {\\ {}} [$inst getName]]
      if {![dict exists $taken $name] && [string match $pattern $name]} {
        lappend group [list $name $inst]
        dict set taken $name 1
      }
    }
    foreach entry [lsort -dictionary -index 0 $group] {
      lappend ordered [lindex $entry 1]
    }
    incr count [llength $group]
  }
  puts [format "  %-48s %6d flops" $patterns $count]
}

# Find the scan ports
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 902 "Port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net $block scan_en]
set chain_count 8
set total [llength $ordered]
set out_dir $::env(BINNER_SCAN)
file mkdir $out_dir
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# Written by flow/scan_insert.tcl: chain position instance cell, position 0 next to scan_in"
set loose {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0

  # Stitch one chain
  foreach inst [lrange $ordered $first $last] {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_${chain}_$position"]
    }
    set previous [$output getNet]
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
    incr position
  }

  # Drive scan_out from the chain's last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 903 "Port scan_out\[$chain\] is missing"
  }
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    $tied rename "tie_low_$chain"
    lappend loose $tied
  }
  $port connect $previous
  puts "Chain $chain: [expr {$last - $first + 1}] flops"
}
close $chain_file

# Remove the tie cells that drove scan_out, in the order of their names
set loose_nets [dict create]
foreach net $loose {
  dict set loose_nets [$net getName] $net
}
foreach net [lmap name [lsort [dict keys $loose_nets]] {dict get $loose_nets $name}] {
  if {[llength [$net getBTerms]] > 0} continue
  set sinks 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} continue
  foreach inst $drivers {
    puts "Removing [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Record the cell area that sizes the outline
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set area_file [open $out_dir/binner_scan.area w]
puts $area_file [format "%.3f" $area]
close $area_file
puts [format "Scan netlist: %d instances, %.0f um2 with macros" [llength [$block getInsts]] $area]

write_verilog $out_dir/binner_scan.v
