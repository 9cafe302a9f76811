# CORNER LIBRARIES
# Reads the Liberty files of one corner, by its sign-off name: the kit's
# standard cells, the I/O cells at that corner's I/O supply and both SRAMs.
proc read_corner_libraries { corner } {
  set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  switch $corner {
    slow_1p08V_125C {
      set libraries [list $lib/sg13g2_stdcell_slow_1p08V_125C.lib $io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
      set sram_corner slow_1p08V_125C
    }
    typ_1p20V_25C {
      set libraries [list $lib/sg13g2_stdcell_typ_1p20V_25C.lib $io_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
      set sram_corner typ_1p20V_25C
    }
    fast_1p32V_m40C {
      set libraries [list $lib/sg13g2_stdcell_fast_1p32V_m40C.lib $io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
      # The kit characterizes the SRAMs' fast corner at -55 C.
      set sram_corner fast_1p32V_m55C
    }
    default {
      puts "FAIL  unknown corner $corner"
      exit 1
    }
  }
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    lappend libraries $sram_lib/${macro}_$sram_corner.lib
  }
  foreach library $libraries {
    if { ![file exists $library] } {
      puts "FAIL  $library is missing"
      exit 1
    }
    read_liberty $library
  }
}
