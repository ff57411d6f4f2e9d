# Clock skew, insertion delay and SRAM lead

# Read one corner only, since a second corner's delays would mix into the arrivals
set corner $::env(BINNER_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner sram_corner

puts "Corner: $corner"
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_views/${master}_$sram_corner.lib
}
read_db $::env(BINNER_ODB)
set ::clock_tree_built 1
read_sdc $::env(BINNER_ROOT)/constraints/binner_func.sdc
if {[info exists ::env(BINNER_SPEF)] && $::env(BINNER_SPEF) ne ""} {
  if {![file exists $::env(BINNER_SPEF)]} {
    error "no parasitics file $::env(BINNER_SPEF)"
  }
  read_spef $::env(BINNER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
source $::env(BINNER_ROOT)/flow/clock_arrivals.tcl

# Limits from the specification's clocking section
set skew_limit 0.250
set port_limit 0.250
set lead_range {0.70 1.00}
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Register arrivals: insertion delay and spread
set register_arrivals [binner_register_arrivals]
set registers [llength $register_arrivals]
if {$registers < 1000} {
  fail "only $registers register clock pins found"
}
set mean [binner_mean $register_arrivals]
set earliest [tcl::mathfunc::min {*}$register_arrivals]
set latest [tcl::mathfunc::max {*}$register_arrivals]
set spread [expr {$latest - $earliest}]
puts [format "Registers: %d, insertion delay mean %.3f ns, min %.3f, max %.3f" $registers $mean $earliest $latest]
puts [format "Register skew (arrival spread): %.3f ns (limit %.3f)" $spread $skew_limit]
if {$spread > $skew_limit} {
  fail [format "register skew %.3f ns over %.3f ns" $spread $skew_limit]
}

# SRAM clock pins, ahead of the register mean (limit at the slow corner)
foreach iterm [binner_macro_clock_iterms] {
  set pin [binner_iterm_pin $iterm]
  set arrival [get_property $pin arrival_max_rise]
  set lead [expr {$mean - $arrival}]
  puts [format "SRAM clock %-40s arrival %.3f ns, lead %.3f ns" [get_full_name $pin] $arrival $lead]
  if {$corner eq "slow" && ($lead < [lindex $lead_range 0] || $lead > [lindex $lead_range 1])} {
    fail [format "SRAM clock lead %.3f ns at %s outside %.2f to %.2f ns" $lead [get_full_name $pin] {*}$lead_range]
  }
}

# Port registers: the first register after each data input and the last before each output
proc clock_is_gated {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match {sg13g2_*lgcp*} [$master getName]]} {
      return 1
    }
    set iterm [binner_clock_input [$driver getInst]]
  }
}
# Walk from each data port through logic to the first registers
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL"
                && ![string match {sg13g2_*lgcp*} [$master getName]]}]
}
proc port_registers {bterm} {
  set found {}
  set seen {}
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 24 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set input [$iterm isInputSignal]
        if {[$bterm getIoType] eq "INPUT" ? !$input : $input} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
          if {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}
set port_cells {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {![string match {s_axis_*} $name] && ![string match {m_axis_*} $name]
      && ![string match {status_*} $name] && ![string match {mbist_*} $name]} continue
  foreach inst_name [port_registers $bterm] {
    dict set port_cells $inst_name 1
  }
}
set port_registers 0
set worst_offset 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst_name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  if {![dict exists $port_cells $inst_name]} continue
  incr port_registers
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
    set worst_pin [get_full_name $pin]
  }
  if {abs($offset) > $port_limit} {
    fail [format "port register %s %.3f ns from the mean" [get_full_name $pin] $offset]
  }
  if {[clock_is_gated $pin]} {
    fail "port register [get_full_name $pin] is behind a clock gate"
  }
}
if {$port_registers == 0} {
  fail "no port registers found"
} else {
  puts [format "Port registers: %d, worst %.3f ns from the mean (%s), limit %.3f" $port_registers $worst_offset $worst_pin $port_limit]
}

# Clock tree size
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {clkbuf*} [$inst getName]] || [string match {clkload*} [$inst getName]]} {
    incr buffers
  }
}
puts "Clock tree cells: $buffers"

if {$failures > 0} {
  puts "Clock report: $failures failures"
  exit 1
}
puts "Clock report: pass"
