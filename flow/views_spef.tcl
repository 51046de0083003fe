foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# the rules hold one model, so every corner takes model 0
define_process_corner -ext_model_index 0 $::env(CORNER_NAME)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
