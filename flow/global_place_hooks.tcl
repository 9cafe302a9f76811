# CLOCK ROOTS, THEN SCAN CHAINS
# The chains are stitched only once every flop has a place, so that their
# order follows the layout.
source [file join [file dirname [info script]] clock_roots.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
