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

# South centre: PLL clocks, scan and the datapath reset, next to the clock muxes
set_io_pin_constraint \
  -pin_names [port_names {pll48_clk pll44_clk scan_clk dsp_rst_n scan_mode scan_en scan_in[*] scan_out[*]}] \
  -region bottom:[span [expr { $width / 2 - 150 }] [expr { $width / 2 + 150 }]]

# West: serial audio inputs, at the height of the input capture in the south band
set_io_pin_constraint \
  -pin_names [port_names {i2s_* aes_* in_rst_n}] \
  -region left:[span 80 [expr { 0.28 * $height }]]

# North: AHB-Lite slave, over the north channel
set_io_pin_constraint \
  -pin_names [port_names {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hrdata[*] hreadyout hresp irq}] \
  -region top:[span [expr { 0.2 * $width }] [expr { 0.8 * $width }]]

# East: modulator port, at the output stage in the lane band
set_io_pin_constraint \
  -pin_names [port_names {mod_*}] \
  -region right:[span [expr { 0.52 * $height }] [expr { 0.68 * $height }]]
