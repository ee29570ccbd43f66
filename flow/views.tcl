# Hand-off parasitics by corner and the abstract, or constraints for one mode, from the final database

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

if { $::env(VIEW_MODE) eq "" } {
  # Parasitics at each corner, with the rules that sign-off uses
  foreach { corner rules } $::env(EXTRACTION_RULES) {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(VIEWS_DIR)/asrc_$corner.spef
  }

  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/asrc.lef
} else {
  # Constraints of one mode, with the port budgets resolved against this layout's
  # mean clock arrival at the slow corner
  read_spef $::env(VIEWS_DIR)/asrc_$::env(SLOW_CORNER).spef
  set ::clock_tree_built 1
  set ::mode $::env(VIEW_MODE)
  read_sdc $::env(FLOW_SDC)
  set written $::env(VIEWS_DIR)/asrc_$::mode.sdc
  write_sdc -no_timestamp $written

  # The written file stands alone, so it points the reader to the source for
  # the reasons behind its exceptions
  set stream [open $written]
  set text [read $stream]
  close $stream
  set stream [open $written w]
  puts $stream "# asrc constraints in mode $::mode, with the port delays resolved against the"
  puts $stream "# routed layout. The reason for each exception is given in the block's source"
  puts $stream "# constraints, constraints/asrc.sdc."
  puts -nonewline $stream $text
  close $stream
}
