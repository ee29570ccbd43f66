ASRC block interface
====================

This is what is seen at the block's ports and registers. The sizes and
numbers behind it are in the ASRC block specification.

Ports
-----

==================  ====  ======  ===========  ===========================================
Port                Dir   Width   Edge         Clock and use
==================  ====  ======  ===========  ===========================================
pll48_clk           in    1       south        PLL A, 82.944 MHz
pll44_clk           in    1       south        PLL B, 76.2048 MHz
scan_clk            in    1       south        tester clock, shift only
dsp_rst_n           in    1       south        datapath reset, active low, asynchronous
scan_mode           in    1       south        test mode, muxes take scan_clk
scan_en             in    1       south        scan shift enable
scan_in             in    8       south        chain inputs (scan_clk)
scan_out            out   8       south        chain outputs (scan_clk)
i2s_bclk            in    1       west         I2S bit clock, up to 12.288 MHz
i2s_lrclk           in    1       west         I2S word clock (i2s_bclk)
i2s_sd              in    4       west         I2S data lines 0 to 3 (i2s_bclk)
aes_bclk            in    1       west         AES3 receiver bit clock, up to 12.288 MHz
aes_lrclk           in    1       west         AES3 receiver word clock (aes_bclk)
aes_sd              in    4       west         AES3 receiver data lines 0 to 3 (aes_bclk)
in_rst_n            in    1       west         input reset, active low, asynchronous
hclk                in    1       north        AHB clock, 50 MHz
hresetn             in    1       north        AHB reset, active low, released with hclk
hsel                in    1       north        AHB-Lite slave select
haddr               in    14      north        byte address
htrans              in    2       north        transfer type
hwrite              in    1       north        write
hsize               in    3       north        size, only 3'b010 (word) is accepted
hready              in    1       north        bus ready in
hwdata              in    32      north        write data
hrdata              out   32      north        read data
hreadyout           out   1       north        slave ready out
hresp               out   1       north        0 OKAY, 1 ERROR
irq                 out   1       north        level interrupt, high active (hclk)
mod_sample          out   24      east         output sample, two's complement (dsp_clk)
mod_channel         out   3       east         channel of mod_sample (dsp_clk)
mod_valid           out   1       east         sample valid (dsp_clk)
mod_ready           in    1       east         modulator ready (dsp_clk)
==================  ====  ======  ===========  ===========================================

Serial audio inputs
-------------------

Each of the four lines carries two channels, one in each slot of a frame. A
slot is 32 bit-clock cycles, so a frame is 64, and holds a 24-bit sample MSB
first. Data are sampled on the rising edge of the bit clock. The two sources
differ in the level of lrclk that marks channel 2L of line L and in the
position of the MSB:

==================  ====================  =====================  ===========================================
Source              Channel 2L            Channel 2L + 1         MSB
==================  ====================  =====================  ===========================================
I2S (i2s_*)         lrclk low             lrclk high             one bit-clock cycle after lrclk changes
                                                                 (standard I2S)
AES3 receiver       lrclk high            lrclk low              in the first bit-clock cycle after lrclk
(aes_*)                                                          changes (left-justified)
==================  ====================  =====================  ===========================================

Bits after the 24th in a slot are ignored. A frame is complete at the end of
its channel 2L + 1 slot and is written to the FIFO on the bit-clock edge where
the lrclk level of channel 2L is first seen again. Only the source selected by
INPUT_CTRL.SOURCE is captured. After reset, after in_rst_n and after a source
change, the first frame written is the first whole frame of the selected
source, so a frame that the old source completes while the bit-clock mux
switches is not written. A frame that finds the FIFO full is dropped and
raises the FIFO_OVERRUN event.

Releases 1.1 and earlier took the AES3 input with the I2S polarity, channel
2L from the slot with aes_lrclk low. With a receiver that marks channel A
with lrclk high, as AES3 receivers do, channel 2L then carried channel B of
one receiver frame and channel 2L + 1 channel A of the next, so left and right
were swapped and half a frame apart. Release 1.2 takes aes_lrclk inverted.
The I2S input is unchanged.

Modulator port
--------------

A transfer takes place on a rising dsp_clk edge with mod_valid and mod_ready
both high. Channel-samples leave in channel order, 0 to 7, eight an output
frame. mod_sample, mod_channel and mod_valid hold while mod_valid is high and
mod_ready low. mod_ready is registered at once inside the block to leave the
port's budget to the wire, so the block learns of a transfer one cycle late.
mod_valid is therefore low for at least one cycle after every transfer, and
a sample is never presented twice. At eight samples in 432 cycles this costs
no throughput, and the port register with the 8-entry FIFO behind it absorbs
any stall shorter than an output frame (432 cycles), whatever its phase. mod_valid is low during dsp_rst_n and while DSP_CTRL.PORT_EN
is clear; mod_ready is then ignored. Once PORT_EN is set, the port starts
with the next channel 0 to leave rounding, so the first sample is always
channel 0 of a whole output frame.

Muted output is zeros with mod_valid high (specification, Mute).

AHB-Lite slave
--------------

Every transfer must be a word (hsize = 3'b010) at an aligned address. The
slave has no HBURST input, and it takes a SEQ transfer exactly like a NONSEQ
one, decoded from its own haddr. Any other size, a misaligned address or an
address that maps to nothing ends in a two-cycle ERROR response. IDLE and
BUSY transfers get a zero-wait OKAY.
Bus-side registers answer with no wait state. Every access to a dsp-side
register or to the coefficient table crosses to dsp_clk by a four-phase
handshake and waits for it, with hreadyout low. An access ends in ERROR,
without taking effect, when:

- dsp_rst_n is in reset (and for INPUT_CTRL, in_rst_n too),
- an earlier access timed out and its handshake has not yet finished (see
  below), or
- the handshake does not finish within 64 hclk cycles (timeout). The timed
  out access may still take effect later, when dsp_clk runs again.

After a timeout the bus side keeps the timed-out request, with its address
and data, unchanged until the dsp side has answered it and the handshake has
returned to idle, or until dsp_rst_n clears it; hresetn does not. Until then
every dsp-side access ends in ERROR at once and BUS_STATUS.STALE reads 1.
After hresetn STALE reads 0, and a new access waits for the handshake to be
idle like any other access. If the earlier request still holds the handshake
when the new access times out, the new access was never handed over and never
takes effect. If the earlier request leaves the handshake within the new
access's 64 cycles, the new access is handed over and, should it time out
too, may still take effect later like any timed-out access. A reset of the dsp side while a request is
outstanding clears the request.

The bus side sees dsp_rst_n and in_rst_n two to three hclk cycles after the
pin falls, at an hclk edge, and BUS_STATUS.DSP_RESET and IN_RESET rise then.
An access in progress when dsp_rst_n is asserted either completes normally,
if the dsp side answered before the reset, or ends in a two-cycle ERROR. A
write to COEF or INPUT_CTRL that ends in ERROR this way may still have been
made, because the dsp side can store it before the reset reaches its
acknowledge. dsp_rst_n clears TABLE_VALID, so the table is checked or loaded
again in any case.

The dsp side decides an INPUT_CTRL access against in_rst_n, without the bus
side's delay. An INPUT_CTRL access that the dsp side answers after in_rst_n
fell ends in a two-cycle ERROR without effect, even when its address phase was
taken while BUS_STATUS.IN_RESET still read 0. One answered before the fall
completes normally, and in_rst_n then clears INPUT_CTRL as usual. An answer in
the dsp_clk cycle in which in_rst_n falls can go either way.

Register map
------------

Bus side, clock hclk, no wait states:

=======  ===========  ====  ================  ======================================================
Offset   Name         Acc   Reset             Fields
=======  ===========  ====  ================  ======================================================
0x000    ID           RO    --                0x41535243
0x004    IRQ_STATUS   W1C   hresetn: 0        event bits, below
0x008    IRQ_ENABLE   RW    hresetn: 0        one enable per event bit; irq = OR of enabled events
0x00C    CLOCK_CTRL   RW    dsp_rst_n: 0      bit 0 FAMILY: 0 F48 (pll48_clk), 1 F44 (pll44_clk)
0x010    BUS_STATUS   RO    --                bit 0 DSP_RESET, bit 1 IN_RESET, bit 2 STALE,
                                              bits 4:3 ACTIVE_BRANCH (0 none, 1 pll48, 2 pll44)
=======  ===========  ====  ================  ======================================================

A write to CLOCK_CTRL while dsp_rst_n is in reset ends in ERROR. A read
then ends OKAY and returns 0, because CLOCK_CTRL is a bus-side register.

Dsp side, clock dsp_clk, through the handshake:

=======  ===========  ====  ================  ======================================================
Offset   Name         Acc   Reset             Fields
=======  ===========  ====  ================  ======================================================
0x100    DSP_CTRL     RW    dsp_rst_n: 0      bit 0 PORT_EN, bit 1 TABLE_VALID, bit 2 MANUAL
0x104    INPUT_CTRL   RW    in_rst_n: 0       bit 0 SOURCE: 0 I2S, 1 AES3
0x108    RATIO        RW    dsp_rst_n: 0      manual NCO increment, 2^-25 samples an output frame
0x10C    LOOP_CTRL    RW    dsp_rst_n:        bits 4:0 acquisition kp, 9:5 acquisition ki,
                            see text          14:10 tracking kp, 19:15 tracking ki (shifts)
0x110    STATUS       RO    --                bit 0 LOCKED, 1 MUTED, 2 SWITCHING (bit-clock mux),
                                              3 ACTIVE_SOURCE, 4 RESTARTING
0x114    RATIO_NOW    RO    --                NCO increment R in use
0x118    NCO_LOAD     RO    --                last value loaded into the NCO phase
0x11C    FRAME_COUNT  RO    --                bits 9:0 input frame count F
0x120    PERF         RW    dsp_rst_n: 0      bits 7:0 largest MAC cycles of a channel-sample,
                                              15:8 largest phase-to-output latency in cycles;
                                              a write clears both
0x2000   COEF[n]      RW    --                n = 0..2047 at 0x2000 + 4n; bits 23:0 hold h[n]
=======  ===========  ====  ================  ======================================================

The LOOP_CTRL reset value is 0x000D45EB (specification, Loop gains).
A write to DSP_CTRL.MANUAL
from 0 to 1 loads the NCO at the next frame boundary. A write to COEF
stores all 32 bits; the datapath uses bits 23:0, and a read returns the
stored word. In every other register, bits that no field names read 0 and
writes to them are ignored. A write to a read-only register (ID, BUS_STATUS,
STATUS, RATIO_NOW, NCO_LOAD, FRAME_COUNT) has no effect and ends OKAY, as a
read of that register would.

STATUS.SWITCHING is set from a change of INPUT_CTRL.SOURCE until the old
bit-clock branch is closed (or cut) and the new one is open or its clock has
shown no edge for 64 dsp_clk cycles. STATUS.ACTIVE_SOURCE is 1 only while the
AES3 branch passes its clock. Software waits for SWITCHING clear with
ACTIVE_SOURCE equal to the selected source. Note that a switch to AES3 with
aes_bclk stopped ends with SWITCHING clear and ACTIVE_SOURCE still 0.

Events
~~~~~~

=====  =============  ==============================================================
Bit    Event          Raised when
=====  =============  ==============================================================
0      LOCK_GAINED    the loop declares lock
1      LOCK_LOST      the loop drops lock
2      SLIP           the history distance check fails
3      TIMEOUT        a dsp-side access timed out
4      OUT_OVERRUN    a channel-sample was dropped at the output buffer
5      FIFO_OVERRUN   an input frame was dropped at the FIFO
=====  =============  ==============================================================

irq is a register. It follows IRQ_STATUS and IRQ_ENABLE one hclk cycle
later.

Requests that meet
------------------

==============================================  ==========================================================
Case                                            Outcome
==============================================  ==========================================================
AHB coefficient write against a lane read on    The lane read wins; the write waits for a cycle in which
the coefficient RW port                         the lanes do not use the port (38 of every 54 at least).
AHB coefficient read                            As a write: served in an idle cycle of the RW port.
Half-band history write against a lane read     Different ports. The distance check keeps the addresses
on one history address                          apart while locked; otherwise the output is muted.
Half-band RW and R port on one hb_ram address   Never: the pair read uses both ports, writes take a cycle
                                                of their own.
Status read during a reset of its domain        ERROR, no effect. CLOCK_CTRL is a bus-side register and
                                                answers a read (see Register map).
INPUT_CTRL access while in_rst_n falls          ERROR without effect if the dsp side answers after the
                                                fall, also when the address phase came before
                                                BUS_STATUS.IN_RESET rose. Completes normally if answered
                                                before, and in_rst_n then clears INPUT_CTRL.
W1C write of an IRQ_STATUS bit whose event is   The bit stays set. The event wins over the clear.
raised in the write's data phase
Access in the first hclk cycle after hresetn    Taken normally.
rises
Access to INPUT_CTRL in the first hclk cycles   ERROR without effect while BUS_STATUS.IN_RESET still
after in_rst_n rises                            reads 1 (at most three hclk cycles), taken after that.
                                                The same holds for every dsp-side access after dsp_rst_n
                                                rises, with BUS_STATUS.DSP_RESET.
Read of another dsp-side register while         Taken. FRAME_COUNT reads 0, and STATUS shows the restart
in_rst_n is asserted                            (RESTARTING, MUTED, SWITCHING set).
Family write during a dsp clock mux switch      The mux finishes the switch in progress, then follows the
                                                new value.
Source write during a bit-clock mux switch      As for the family.
Two AHB masters                                 Not applicable; the slave serves one transfer at a time.
==============================================  ==========================================================
