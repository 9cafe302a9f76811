set corner $::env(CORNER)

# CORNER
set lib $::env(PLATFORM_DIR)/lib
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
    puts "Error: unknown corner $corner"
    exit 1
  }
}
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  lappend libraries $sram_lib/${macro}_$sram_corner.lib
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ODB)

# CONSTRAINTS
# The mode's constraints come without set_driving_cell, which the model would
# otherwise count into every arc from an input. The OCV derates are taken off
# again, since the integrator applies its own.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_timing_derate

# PARASITICS
read_spef $::env(SPEF)

# MODEL
write_timing_model -library_name $::env(DESIGN)_$corner $::env(LIBERTY)
