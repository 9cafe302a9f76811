# Procedures on the clock tree that the tree step (cts.tcl) and the ECO stage
# (eco.tcl) share.

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The rising core_clk arrivals at a pin in one scene, none if core_clk does
# not reach it.
proc core_clock_arrivals { pin_name scene } {
  set pattern [string map {"\\" "" "\[" "\\\[" "\]" "\\\]"} $pin_name]
  set pins [get_pins $pattern]
  if { [llength $pins] != 1 } {
    utl::error FLW 209 "$pin_name matches [llength $pins] pins."
  }
  sta::redirect_string_begin
  report_arrival $pins -scene $scene -digits 4
  set text [sta::redirect_string_end]
  set arrivals {}
  foreach line [split $text "\n"] {
    if { [regexp {^\((\S+) \^\)\s+r\s+(\S+)\s+f} $line -> clock_name rise] && $clock_name eq "core_clk" } {
      foreach value [split $rise :] {
        if { [string is double -strict $value] } {
          lappend arrivals $value
        }
      }
    }
  }
  return $arrivals
}

# The latest rising core_clk arrival at a pin in one scene.
proc clock_arrival { pin_name { scene slow } } {
  set arrivals [core_clock_arrivals $pin_name $scene]
  if { [llength $arrivals] == 0 } {
    utl::error FLW 203 "No clock arrives at $pin_name."
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

# Registers whose data input a macro output drives, through buffers.
proc read_registers { macro } {
  set registers {}
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set nets [list [$iterm getNet]]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if { [$load getIoType] ne "INPUT" } {
          continue
        }
        set inst [$load getInst]
        if { [[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D" } {
          lappend registers $inst
        } elseif { [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# The first cell above a net that is no buffer, inverter or clock gate.
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_slgcp_* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv)_} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return $driver
    }
  }
  return ""
}

# The read registers of a macro that share its clock source (its clock mux).
proc sram_read_registers { macro } {
  set source [clock_source [[$macro findITerm A_CLK] getNet]]
  set registers {}
  foreach register [read_registers $macro] {
    if { [clock_source [[$register findITerm CLK] getNet]] eq $source } {
      lappend registers $register
    }
  }
  if { [llength $registers] == 0 } {
    utl::error FLW 204 "No read register behind [$macro getName] shares its clock mux."
  }
  return $registers
}
