# CORE CLOCK PERIOD

# The period comes from the core_clk entry of the design's clock list, which the
# benches and the flow read too, so that a speed grade is set in one place.
set design_file [file join [file dirname [file normalize [info script]]] .. design.json]
set design_channel [open $design_file r]
set design_text [read $design_channel]
close $design_channel
if {![regexp {"port": *"core_clk", *"period_ns": *([0-9.]+)} $design_text -> core_period]} {
  error "no core_clk period_ns in $design_file"
}
