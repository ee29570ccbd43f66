# SDF of the routed layout at one corner, for the clock mux simulation

foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
if { [file extension $::env(DATABASE)] eq ".def" } {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DATABASE)
} else {
  read_db $::env(DATABASE)
}

# A missing SPEF must stop the run, since estimates would pass unnoticed
if { ![file exists $::env(SPEF)] } {
  error "mux_sdf.tcl: no parasitics $::env(SPEF)"
}
read_spef $::env(SPEF)

# Ports driven as the constraints assume. No mode is read, because case
# analysis would leave the arcs of the branch that it turns off untimed.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# Arcs from the asynchronous resets are not used by the timer, so they are
# worked out for the file too
write_sdf -divider / -digits 4 -compute_unused_arcs $::env(SDF)
