# Liberty timing model of one family at one corner, from the final database

foreach lib $::env(MODEL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(MODEL_SPEF)

# The family's written constraints without the ports' driving cells, which name
# the slow library and would be counted into every arc of the model
set source [open $::env(MODEL_SDC)]
set lines [split [read $source] \n]
close $source
set constraints $::env(MODEL_WORK)/$::env(MODEL_NAME).sdc
set stream [open $constraints w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
close $stream
read_sdc $constraints

# The model leaves on-chip variation to the chip. Without this the router's model
# writer derates the setup and hold checks but not the clock-to-output arcs.
unset_timing_derate

write_timing_model -library_name $::env(MODEL_NAME) -cell_name asrc \
  $::env(VIEWS_DIR)/$::env(MODEL_NAME).lib
