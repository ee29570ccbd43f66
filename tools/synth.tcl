# Synthesis of asrc for the flow: gatesyn tools/synth.tcl, settings from the environment

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  if { $default eq "" } { error "$name is not set" }
  return $default
}

set_thread_count [setting SYNTH_THREADS 4]

# Libraries: slow corner first, it sets the units
read_liberty [setting SLOW_LIB]
foreach lib [setting SRAM_LIBS] { read_liberty $lib }
read_lef -tech [setting TECH_LEF]
foreach lef [setting CELL_LEFS] { read_lef $lef }

# Scan flops and scan clock gates come in after synthesis, lockup latches too
set_dont_use [concat [setting DONT_USE_CELLS] {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx*}]
set_tie_cells -per_port -z_outputs -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4
set_design_rules -same_polarity -keep_tap_names

# Registers stay as written, so that they pair with the RTL's
set_register_policy keep
set_keep_registers

set top [setting SYNTH_TOP asrc]
read_slang -top $top -G LANES=[setting SYNTH_LANES 4] {*}[setting SYNTH_FILES]
link_design $top

set SIGNOFF_MODE [setting SYNTH_MODE f48]
set ::env(SIGNOFF_MODE) $SIGNOFF_MODE
read_sdc -read_dir [setting SDC_HELPER_DIR /opt/signoff] [setting SYNTH_SDC]

set stages [setting SYNTH_STAGES]
file mkdir $stages
synthesize -stages $stages

set reports [setting SYNTH_REPORTS]
file mkdir $reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/checks.txt
report_estimate > $reports/estimate.txt
write_netlist [setting SYNTH_NETLIST]
