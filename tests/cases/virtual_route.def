# Bad input for scripts/channel_nets.py: one wire of net probe_out carries a
# VIRTUAL point, which the channel count does not read.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN asrc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 600000 ) ;
COMPONENTS 2 ;
    - u_dsp_core.u_halfband.u_hb_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 100000 ) N ;
    - u_dsp_core.u_halfband.probe_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 900000 50000 ) N ;
END COMPONENTS
NETS 1 ;
    - probe_out ( u_dsp_core.u_halfband.u_hb_ram.u_macro dout0[0] ) ( u_dsp_core.u_halfband.probe_reg D ) + USE SIGNAL
      + ROUTED met2 ( 216000 100500 ) ( * 50000 )
      NEW met1 ( 216000 50000 ) VIRTUAL ( 900000 50000 ) ;
END NETS
END DESIGN
