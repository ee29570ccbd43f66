# Pin regions by interface edge

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  if { [llength $names] == 0 } {
    utl::error FLW 2 "no port matches $patterns"
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr { [$die dx] / double($units) }]
set height [expr { [$die dy] / double($units) }]

proc span { low high } {
  return [format "%.2f-%.2f" $low $high]
}

# Clock pins, fixed so that each clock mux can stand beside its own. The three
# inputs of the dsp clock mux sit side by side under the middle channel of the
# south row, where the trunk starts, so that its branches differ only by a few
# micrometres of wire.
set clock_pin_x $::env(CLOCK_PIN_X)
set clock_pin_pitch 8.28
place_pin -pin_name pll48_clk -layer met2 -force_to_die_boundary \
  -location [list [expr { $clock_pin_x - $clock_pin_pitch }] 0]
place_pin -pin_name scan_clk -layer met2 -force_to_die_boundary \
  -location [list $clock_pin_x 0]
place_pin -pin_name pll44_clk -layer met2 -force_to_die_boundary \
  -location [list [expr { $clock_pin_x + $clock_pin_pitch }] 0]

# The bit clocks enter at the foot of the input band, under hb_ram
lassign $::env(INPUT_PIN_SPAN) input_low input_high
place_pin -pin_name i2s_bclk -layer met3 -force_to_die_boundary \
  -location [list 0 [expr { $input_low + 20 }]]
place_pin -pin_name aes_bclk -layer met3 -force_to_die_boundary \
  -location [list 0 [expr { $input_low + 20 + $clock_pin_pitch }]]
place_pin -pin_name hclk -layer met2 -force_to_die_boundary \
  -location [list $clock_pin_x $height]

# South: scan ports and the datapath reset, beside the clock pins
set_io_pin_constraint \
  -pin_names [port_names {dsp_rst_n scan_mode scan_en scan_in[*] scan_out[*]}] \
  -region bottom:[span [expr { $clock_pin_x - 150 }] [expr { $clock_pin_x + 150 }]]

# West: serial audio inputs, over the bit clocks along the input band
set_io_pin_constraint \
  -pin_names [port_names {i2s_lrclk i2s_sd[*] aes_lrclk aes_sd[*] in_rst_n}] \
  -region left:[span [expr { $input_low + 40 }] $input_high]

# North: AHB-Lite slave, over the channel between the north coefficient banks,
# so that the register port's wires come straight down into the lanes' half of
# the band and turn at no corner of the middle channel
set_io_pin_constraint \
  -pin_names [port_names {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hrdata[*] hreadyout hresp irq}] \
  -region top:[span [expr { 0.55 * $width }] [expr { 0.85 * $width }]]

# East: modulator port, at the output stage in the middle of the lane band
set_io_pin_constraint \
  -pin_names [port_names {mod_*}] \
  -region right:[span [expr { 0.42 * $height }] [expr { 0.58 * $height }]]
