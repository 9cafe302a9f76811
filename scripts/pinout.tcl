source [file join [file dirname [info script]] read_layout.tcl]

set output $::env(PINOUT)

# SIGNALS
# Function and use in scan test mode of each port, by name pattern; the first
# pattern that matches is taken.
set signals {
  rx_clk       {in  "Receive link clock, 100 MHz, from the FPGA" "unused, hold low"}
  rx_data*     {in  "Receive word bit BIT" "SCANIN"}
  rx_valid     {in  "Receive word valid" "group 3 input"}
  rx_last      {in  "Last receive word, or abort with rx_valid low" "group 3 input"}
  rx_ready     {out "Receive flow control, 8-word skid" "group 3 output"}
  tx_clk       {out "rx_clk forwarded with the transmit data" "shift_clk3 forwarded"}
  tx_data*     {out "Transmit word bit BIT" "SCANOUT"}
  tx_valid     {out "Transmit word valid" "group 3 output"}
  tx_last      {out "Last transmit word, or abort with tx_valid low" "group 3 output"}
  tx_ready     {in  "Transmit flow control from the FPGA, asynchronous" "group 3 input"}
  core_clk     {in  "Core clock, 125 MHz (117.5 MHz grade also)" "test clock, 100 MHz"}
  core_rst_n   {in  "Core reset, active low" "reset pins directly, moved between patterns only"}
  link_rst_n   {in  "Link reset, active low" "reset pins directly, moved between patterns only"}
  ring_rst_n   {in  "Ring reset, active low" "reset pins directly, moved between patterns only"}
  ring_clk     {in  "Register ring clock, 25 MHz" "unused, hold low"}
  ring_in*     {in  "Ring request symbol bit BIT" "group 3 input"}
  ring_out*    {out "Ring response symbol bit BIT" "group 3 output"}
  test_mode    {in  "Scan test mode, tie low in the system" "high"}
  scan_en      {in  "Scan shift enable, tie low in the system" "high to shift, sampled on shift_clk0"}
  mbist_mode   {in  "Memory test mode request, asynchronous" "low"}
}
set supplies {
  sg13g2_IOPadVdd   {VDD   "Core supply, 1.2 V"}
  sg13g2_IOPadVss   {VSS   "Core ground"}
  sg13g2_IOPadIOVdd {IOVDD "I/O supply, 3.3 V"}
  sg13g2_IOPadIOVss {IOVSS "I/O ground"}
}

proc test_use { text bit } {
  if { $text eq "SCANIN" } {
    if { $bit < 8 } {
      return "scan in, chain $bit (group [expr { $bit / 2 }]); capture: data on shift_clk3"
    }
    return "group 3 input"
  }
  if { $text eq "SCANOUT" } {
    if { $bit < 8 } {
      return "scan out, chain $bit (group [expr { $bit / 2 }])"
    }
    return "group 3 output"
  }
  return $text
}

proc csv_field { text } {
  if { [string match {*[,"]*} $text] } {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

# PADS
# Each I/O cell's side is the die edge nearest to it. Its bond pad is the
# instance that pad_ring.tcl named after it.
set die [$block getDieArea]
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_IOPad* $master] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set distances [list \
    west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  set position [expr { $side in {west east} ? $y : $x }]

  set bond [$block findInst IO_BOND_[$inst getName]]
  if { $bond eq "NULL" } {
    puts "FAIL  pad [$inst getName] has no bond pad"
    exit 1
  }
  set bond_box [$bond getBBox]
  set bond_x [expr { ([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $dbu }]
  set bond_y [expr { ([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $dbu }]

  if { [dict exists $supplies $master] } {
    lassign [dict get $supplies $master] name function
    set direction supply
    set use ""
  } else {
    set net [[$inst findITerm pad] getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] != 1 } {
      puts "FAIL  pad [$inst getName] has no port"
      exit 1
    }
    set name [[lindex [$net getBTerms] 0] getName]
    set found 0
    foreach {pattern entry} $signals {
      if { [string match $pattern $name] } {
        set found 1
        break
      }
    }
    if { !$found } {
      puts "FAIL  port $name has no entry in the signal table"
      exit 1
    }
    lassign $entry direction function use
    set bit [expr { [regexp {\[([0-9]+)\]} $name -> number] ? $number : 0 }]
    set function [string map [list BIT $bit] $function]
    set use [test_use $use $bit]
    set expected [expr { $master eq "sg13g2_IOPadIn" ? "in" : "out" }]
    if { $direction ne $expected } {
      puts "FAIL  port $name is $direction in the signal table and sits on a $master"
      exit 1
    }
  }
  lappend rows [list $side $position $name $direction $bond_x $bond_y $function $use]
}

# TABLE
# Sides go round the die from the southwest corner: south from west to east,
# east and west from south to north, north from west to east.
set out [open $output w]
puts $out "Side,Order,Pad,Direction,Bond pad x (um),Bond pad y (um),Function,Test mode"
set count 0
foreach side {south east west north} {
  set order 0
  foreach row [lsort -index 1 -real [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side position name direction bond_x bond_y function use
    incr order
    incr count
    puts $out [join [lmap field [list $side $order $name $direction [format %.1f $bond_x] [format %.1f $bond_y] \
                                   $function $use] { csv_field $field }] ,]
  }
  puts "      $side: $order pads"
}
close $out
puts "PASS  $count pads written to $output"
