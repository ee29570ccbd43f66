# Hand-off parasitics by corner, or constraints for one mode, from the final database

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

if { $::env(VIEW_MODE) eq "" } {
  # Parasitics at the slow and fast corners, with the rules that sign-off uses
  foreach { corner rules } [list slow $::env(RCX_MAX_RULES) fast $::env(RCX_MIN_RULES)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(VIEWS_DIR)/asrc_$corner.spef
  }
} else {
  # Constraints of one mode, with the port budgets resolved against this layout's
  # mean clock arrival at the slow corner
  read_spef $::env(VIEWS_DIR)/asrc_slow.spef
  set ::clock_tree_built 1
  set ::mode $::env(VIEW_MODE)
  read_sdc $::env(FLOW_SDC)
  write_sdc -no_timestamp $::env(VIEWS_DIR)/asrc_$::mode.sdc
}
