# ASRC block constraints for the modes f48, f44 and shift

# Mode
set sdc_mode f48
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }
if {[info exists ::mode]} { set sdc_mode $::mode }
if {$sdc_mode ni {f48 f44 shift flow}} { error "asrc.sdc: unknown mode '$sdc_mode', expected f48, f44, shift or flow" }
# The layout flow runs in f48 with scan_en left free, so that its timing repair also
# sees the chain links that only shift uses and mends their hold.
set flow_mode [expr {$sdc_mode eq "flow"}]
if {$flow_mode} { set sdc_mode f48 }
set functional [expr {$sdc_mode ne "shift"}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clock inputs
set pll48_period 12.056
set pll44_period 13.122
set bclk_period 81.38
set hclk_period 20.0
set scan_period 40.0
create_clock -name pll48_clk -period $pll48_period [get_ports pll48_clk]
create_clock -name pll44_clk -period $pll44_period [get_ports pll44_clk]
create_clock -name i2s_bclk -period $bclk_period [get_ports i2s_bclk]
create_clock -name aes_bclk -period $bclk_period [get_ports aes_bclk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# Test controls
if {$flow_mode} {
    # The flow holds scan_mode low and leaves scan_en free, so that every flop's scan input
    # is timed on its functional clock.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$functional} {
    # The functional modes hold both test controls low, so every clock mux takes a functional
    # branch and every clock gate follows its enable.
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
} else {
    # Shift holds both high, so scan_clk passes the scan branch of every mux and every scan
    # flop takes its scan input.
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
}

# dsp_clk
if {$sdc_mode eq "f48"} {
    # In f48 the dsp clock mux stays on pll48_clk, so the AND of its pll44 branch is held low.
    set_case_analysis 0 [get_pins u_dsp_clock_mux.u_and_pll44/B]
    # dsp_clk is pll48_clk at the mux output. It is traced through combinational cells only,
    # since the timer would otherwise take the latency through the branch's enable registers.
    create_generated_clock -name dsp_clk -combinational -source [get_ports pll48_clk] \
        -master_clock pll48_clk [get_pins u_dsp_clock_mux.u_or/X]
} elseif {$sdc_mode eq "f44"} {
    # In f44 the dsp clock mux stays on pll44_clk, so the AND of its pll48 branch is held low.
    set_case_analysis 0 [get_pins u_dsp_clock_mux.u_and_pll48/B]
    # dsp_clk is pll44_clk at the mux output, traced through combinational cells as in f48.
    create_generated_clock -name dsp_clk -combinational -source [get_ports pll44_clk] \
        -master_clock pll44_clk [get_pins u_dsp_clock_mux.u_or/X]
}

# Bit clocks behind the bit-clock mux
if {$functional} {
    # Either bit clock may drive input capture in either family, so both are timed at the mux
    # output, each traced through the combinational cells of its branch.
    create_generated_clock -name in_bclk_i2s -combinational -add -source [get_ports i2s_bclk] \
        -master_clock i2s_bclk [get_pins u_bclk_mux.u_or/X]
    if {$tree_built} {
        # The AES branch gets its clock on the same pin only once the tree is built, because
        # the tree builder stops on a pin with two generated clocks (CTS-0114).
        create_generated_clock -name in_bclk_aes -combinational -add -source [get_ports aes_bclk] \
            -master_clock aes_bclk [get_pins u_bclk_mux.u_or/X]
        # The mux passes one bit clock at a time, so the two never meet on a register.
        set_clock_groups -physically_exclusive -group in_bclk_i2s -group in_bclk_aes
    }
}

# hclk needs no generated clock. Its plain test mux passes it unchanged while scan_mode is low
# and passes scan_clk in shift.

# Uncertainty, hold 50 ps and setup 3% of the period
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.3617 [get_clocks pll48_clk]
set_clock_uncertainty -setup 0.3937 [get_clocks pll44_clk]
set_clock_uncertainty -setup 2.4414 [get_clocks *bclk*]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
if {$sdc_mode eq "f48"} {
    set_clock_uncertainty -setup 0.3617 [get_clocks dsp_clk]
} elseif {$sdc_mode eq "f44"} {
    set_clock_uncertainty -setup 0.3937 [get_clocks dsp_clk]
}

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# Slew limit. The SRAM address and mask pins are held to it in place of the 0.04 ns of their
# Liberty, which no cell meets.
set_max_transition 0.75 [current_design]

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set mod_inputs [get_ports mod_ready]
set mod_outputs [get_ports {mod_sample* mod_channel* mod_valid}]
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]
set i2s_inputs [get_ports {i2s_lrclk i2s_sd*}]
set aes_inputs [get_ports {aes_lrclk aes_sd*}]

if {$functional} {
    # Modulator port, east edge
    if {$sdc_mode eq "f48"} {
        set mod_budget 7.8
    } else {
        set mod_budget 8.49
    }
    set outside [at_mean_arrival dsp_clk]
    set_input_delay {*}$outside -max $mod_budget $mod_inputs
    set_input_delay {*}$outside -min 0.0 $mod_inputs
    set_output_delay {*}$outside -max $mod_budget $mod_outputs
    set_output_delay {*}$outside -min 0.0 $mod_outputs

    # Serial audio inputs, west edge, against the bit clock at the pin
    set_input_delay -clock i2s_bclk -max [expr {0.45 * $bclk_period}] $i2s_inputs
    set_input_delay -clock i2s_bclk -min 0.0 $i2s_inputs
    set_input_delay -clock aes_bclk -max [expr {0.40 * $bclk_period}] $aes_inputs
    set_input_delay -clock aes_bclk -min 0.0 $aes_inputs

    # AHB-Lite slave, north edge
    set outside [at_mean_arrival hclk]
    set_input_delay {*}$outside -max [expr {0.45 * $hclk_period}] $ahb_inputs
    set_input_delay {*}$outside -min 0.0 $ahb_inputs
    set_output_delay {*}$outside -max [expr {0.40 * $hclk_period}] $ahb_outputs
    set_output_delay {*}$outside -min 0.0 $ahb_outputs

    # Scan controls, south edge. scan_in and scan_out are bounded with the chains below.
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max [expr {0.40 * $scan_period}] [get_ports {scan_en scan_mode}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]
    if {$flow_mode} {
        # Shift times scan_en against scan_clk. In the flow its loads sit on the functional
        # clocks, so it is left to the design rules (slew and capacitance) alone.
        set_false_path -from [get_ports scan_en]
    }
} else {
    # Every data port against scan_clk in shift
    set shift_inputs [concat $ahb_inputs $mod_inputs $scan_inputs $i2s_inputs $aes_inputs]
    set shift_outputs [concat $ahb_outputs $mod_outputs $scan_outputs]
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max [expr {0.40 * $scan_period}] $shift_inputs
    set_input_delay {*}$outside -min 0.0 $shift_inputs
    set_output_delay {*}$outside -max [expr {0.40 * $scan_period}] $shift_outputs
    set_output_delay {*}$outside -min 0.0 $shift_outputs
}

# Crossings and asynchronous resets keep this bound, with no hold check
set max_crossing 12.0

# Asynchronous resets
if {$functional} {
    # dsp_rst_n and in_rst_n are asserted at any time and released through the reset
    # synchronizers, so their paths keep only the crossing bound.
    set_max_delay $max_crossing -ignore_clock_latency -from [get_ports {dsp_rst_n in_rst_n}]
    set_false_path -hold -from [get_ports {dsp_rst_n in_rst_n}]
} else {
    # In shift every reset synchronizer passes its port straight through, so each reset
    # reaches the reset pin of every flop in its domain. The tester holds both resets
    # released for the whole shift, so these paths keep only the crossing bound.
    set_max_delay $max_crossing -ignore_clock_latency -from [get_ports {dsp_rst_n in_rst_n}]
    set_false_path -hold -from [get_ports {dsp_rst_n in_rst_n}]
}

# Clock mux handshakes
# The two halves of the dsp clock mux pass token, block and heartbeat bits through two-flop
# synchronizers. A block bit also clears the AND of the other branch, which it does only after
# that clock has shown no edge for 64 cycles.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks pll48_clk] -to [get_clocks pll44_clk]
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks pll44_clk] -to [get_clocks pll48_clk]
set_false_path -hold -from [get_clocks pll48_clk] -to [get_clocks pll44_clk]
set_false_path -hold -from [get_clocks pll44_clk] -to [get_clocks pll48_clk]

if {$functional} {
    # Family select and branch state
    # CLOCK_CTRL.FAMILY enters each half of the dsp clock mux through a synchronizer on that
    # PLL clock, and the branch state returns to BUS_STATUS through synchronizers on hclk.
    set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {pll48_clk pll44_clk}]
    set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks {pll48_clk pll44_clk}] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks {pll48_clk pll44_clk}]
    set_false_path -hold -from [get_clocks {pll48_clk pll44_clk}] -to [get_clocks hclk]

    # The state of the idle branch reaches the family synchronizers on dsp_clk. The running
    # PLL is the master of dsp_clk, so its own bits are timed as ordinary paths.
    if {$sdc_mode eq "f48"} {
        set idle_pll pll44_clk
    } else {
        set idle_pll pll48_clk
    }
    set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks $idle_pll] -to [get_clocks dsp_clk]
    set_false_path -hold -from [get_clocks $idle_pll] -to [get_clocks dsp_clk]

    # The idle half of the mux clears the running branch's AND only after this clock has shown
    # no edge for 64 cycles, possibly while it stands high, so the AND has no gating check to
    # meet. The clear keeps the crossing bound. The timer warns that the pin is no endpoint
    # when it reads the bound (STA-1551), and applies it all the same.
    if {$sdc_mode eq "f48"} {
        set running_and [get_pins u_dsp_clock_mux.u_and_pll48/B]
    } else {
        set running_and [get_pins u_dsp_clock_mux.u_and_pll44/B]
    }
    set_max_delay $max_crossing -ignore_clock_latency -to $running_and
    set_disable_inferred_clock_gating $running_and

    # Register access and events
    # A request crosses to dsp_clk through a synchronizer, with address and data held on hclk
    # until it is answered. The acknowledge and its read data come back the same way, and
    # events cross as toggles.
    set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dsp_clk]
    set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks dsp_clk]
    set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks hclk]

    # Sample FIFO
    # The Gray write pointer crosses to dsp_clk through synchronizers, and the frame it counts
    # is read from storage that stays unchanged until the read pointer has come back through
    # synchronizers of its own. The overrun event crosses to hclk as a toggle.
    set read_pointer_sync [get_pins u_sample_fifo.g_read_sync*.u_sync.stage1*/D]
    set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks in_bclk_*] -to [get_clocks {dsp_clk hclk}]
    set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks dsp_clk] -to $read_pointer_sync
    set_false_path -hold -from [get_clocks in_bclk_*] -to [get_clocks {dsp_clk hclk}]
    set_false_path -hold -from [get_clocks dsp_clk] -to $read_pointer_sync

    # Bit-clock mux control
    # Branch requests and the mux reset come from dsp_clk into flops on the falling edge of
    # each bit clock, and the block bits clear the branch ANDs after 64 cycles without an edge.
    # The retimed enables and heartbeats return through synchronizers on dsp_clk.
    set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks {i2s_bclk aes_bclk}]
    set_max_delay $max_crossing -ignore_clock_latency -fall_from [get_clocks {i2s_bclk aes_bclk}] -to [get_clocks dsp_clk]
    set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks {i2s_bclk aes_bclk}]
    set_false_path -hold -fall_from [get_clocks {i2s_bclk aes_bclk}] -to [get_clocks dsp_clk]

    # A switch waits on three of these crossings in turn: the old branch's request into its
    # enable flop, that enable into its synchronizer, and the new branch's request. At 12 ns
    # each they could stretch the worst switch (2.048 to 12.288 MHz in f44) past eight cycles
    # of the new clock, so they get 3.5, 2.0 and 3.5 ns, which keep it to 649.7 of 651.0 ns.
    set_max_delay 3.5 -ignore_clock_latency -from [get_clocks dsp_clk] \
        -to [get_pins {u_bclk_mux.enable_i2s*/D u_bclk_mux.enable_aes*/D}]
    set_max_delay 2.0 -ignore_clock_latency -fall_from [get_clocks {i2s_bclk aes_bclk}] \
        -to [get_pins {u_bclk_mux.u_sync_enable_i2s.stage1*/D u_bclk_mux.u_sync_enable_aes.stage1*/D}]

    # The block bits clear a branch AND only after its bit clock has shown no edge for 64
    # dsp_clk cycles, so these ANDs have no gating check to meet either. The clears keep the
    # crossing bound.
    set_max_delay $max_crossing -ignore_clock_latency -to [get_pins {u_bclk_mux.u_and_i2s/B u_bclk_mux.u_and_aes/B}]
    set_disable_inferred_clock_gating [get_pins {u_bclk_mux.u_and_i2s/B u_bclk_mux.u_and_aes/B}]

    # The retimed AES enable, held off by the branch's block bit on dsp_clk, also tells input
    # capture which lines to read and where a slot starts, so it reaches the line samples, the
    # shift registers and the framing flops. A frame is written only while the select equals
    # its registered copy, so through the frame write the select also reaches the sample FIFO's
    # write side (storage write enables, write count, Gray pointer and overrun flag). The enable
    # changes only while the mux output is stopped, and the block rises only while the AES bit
    # clock stands still and falls only while that branch is closed. The select therefore
    # changes only while the input bit clock stands still, and it is steady at every edge there.
    set_max_delay $max_crossing -ignore_clock_latency -fall_from [get_clocks aes_bclk] -to [get_clocks in_bclk_i2s]
    set_false_path -hold -fall_from [get_clocks aes_bclk] -to [get_clocks in_bclk_i2s]
    set_max_delay $max_crossing -ignore_clock_latency -from [get_cells u_bclk_mux.blocked_aes*] -to [get_clocks in_bclk_*]
    set_false_path -hold -from [get_cells u_bclk_mux.blocked_aes*] -to [get_clocks in_bclk_*]
} else {
    # Mux control in shift
    # scan_clk clocks every register but the flops of the two clock muxes, which stay on the
    # raw PLL and bit clocks. Their synchronizers and retiming flops are crossings as in the
    # functional modes, the retimed AES enable into input capture and the FIFO's write side
    # included.
    set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {pll48_clk pll44_clk i2s_bclk aes_bclk}]
    set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks {pll48_clk pll44_clk i2s_bclk aes_bclk}] -to [get_clocks scan_clk]
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {pll48_clk pll44_clk i2s_bclk aes_bclk}]
    set_false_path -hold -from [get_clocks {pll48_clk pll44_clk i2s_bclk aes_bclk}] -to [get_clocks scan_clk]
}

# Scan chains in the functional modes
# Links within one tree stay timed, so that the flow repairs their hold for shift as well.
set stitched [llength [get_pins -quiet */SCD]]
if {$functional && $stitched} {
    # scan_in reaches only the scan inputs of flops, which no functional mode selects.
    set_max_delay $max_crossing -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    # scan_out shows the last flop of its chain, which only the tester reads, and only in shift.
    set_max_delay $max_crossing -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]

    set lockup_latches [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__dlxtn*" *]
    if {[llength $lockup_latches]} {
        # A chain changes tree through a lockup latch, whose output reaches only the scan
        # input of a flop on another clock. Those links carry nothing outside shift and keep
        # the crossing bound here.
        set_max_delay $max_crossing -ignore_clock_latency -from $lockup_latches
        set_false_path -hold -from $lockup_latches
    }
}
