# Clock arrivals at the registers and the SRAMs

proc binner_macro_clock_iterms {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match {*_CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

proc binner_iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc binner_mean {values} {
  if {[llength $values] == 0} {
    utl::error FLW 920 "No clock pins to average"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean late rise arrival at the registers' clock pins, SRAMs left out
proc binner_register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc binner_macro_arrivals {} {
  set arrivals {}
  foreach iterm [binner_macro_clock_iterms] {
    lappend arrivals [get_property [binner_iterm_pin $iterm] arrival_max_rise]
  }
  return $arrivals
}

proc binner_macro_lead {} {
  return [expr {[binner_mean [binner_register_arrivals]] - [binner_mean [binner_macro_arrivals]]}]
}

proc binner_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 922 "Clock cell [$inst getName] has no connected input"
}
