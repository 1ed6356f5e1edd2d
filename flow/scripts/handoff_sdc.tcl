set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# both timed corners, so that the reference register of each port budget is the one chosen in the flow
define_corners SS FF
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(HANDOFF_SS_LIBS)] {
  read_liberty -corner SS $library
}
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $::env(HANDOFF_FF_LIBS)] {
  read_liberty -corner FF $library
}

read_db $::env(HANDOFF_ODB)
set name [[ord::get_db_block] getName]
set out $::env(HANDOFF_DIR)
foreach corner {SS FF} {
  read_spef -corner $corner $out/${name}_$corner.spef
}

set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $out/${name}_$mode.sdc
