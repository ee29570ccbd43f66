Release 3.1: three RTL faults of release 3.0
============================================

Three cases that the interface allows lost or corrupted data on release 3.0
(commit 7d446c8). Each was mended at its cause in the RTL, and the block was
laid out once more from synthesis with the floorplan, clock tree and power
grid of 3.0 unchanged.

Stale history in manual mode
----------------------------

A restart in manual mode loads phi at the first frame boundary whatever F is,
and manual mode counts as locked, so the mute cleared at the first frame after
in_rst_n, dsp_rst_n or power-up, and the windows read history slots written
before the reset. The new bench run ``history_restart`` drives both cases
with an exact 48 kHz tone in manual mode (RATIO 0x02000000), then silent input
after the reset, and requires zeros for 64 input frames. On the RTL of 3.0::

   in_rst_n in manual mode: 864 of 864 channel-samples in the first 27 input
   frames are not zero, first in output frame 0 channel 0 (139d35), so the
   window reads history written before the restart
   (NCO_LOAD c0000000, STATUS 00000001, locked and not muted)

The first mend held the mute until the half-band unit had written frame 30
(W = 123), which keeps every history window inside slots written since the
reset. With silent input after in_rst_n, the old tone still reached output
frames 122 to 142 (peaks of 4,193,701, half of full scale) and small tails
until frame 210, because the half-band filters read back 37 input frames
through hb_ram, which no reset clears. The mute now holds until the half-band
unit has written 67 frames, 37 of half-band reach and 30 of window. With it
the run sees 257 muted output frames after in_rst_n and 255 after dsp_rst_n,
all zero, and the new tone correct afterwards.

A stall that starts on the load edge
------------------------------------

mod_ready is registered, so the port register reloads one cycle after each
transfer. With mod_ready low for the 431 edges after the edge E that loads
channel c, c leaves at E + 432, c + 1 to c + 7 wait in the 7-entry FIFO, and
c + 8 arrives at E + 432 itself, when the FIFO is still full. The new run
``stall_phase`` finds E from the sink and sweeps starts E - 2 to E + 2 and
lengths 429 to 431. On the RTL of 3.0 only offset 0 with 431 edges fails::

   mod_ready low for the 431 edges after E (channel 3 loaded at E): 23 of 24
   channel-samples delivered, OUT_OVERRUN raised, port rule broken: channel
   4 follows channel 2

The FIFO now has 8 entries, and the run passes every case.

Reset assertion seen by another domain
--------------------------------------

The bus side took dsp_rst_n and in_rst_n through reset synchronizers that
assert with the pin, so dsp_ready, input_ready, the handshake state and the
acknowledge synchronizer changed at any time under the transfer logic, which
runs on hresetn. The same held for the hclk end of the event synchronizers,
for the response register read by hclk, and for INPUT_CTRL, which in_rst_n
owns and the dsp port's request writes. Simulation without delays cannot show
these, so we looked at them in two ways.

Sign-off's crossings check does not follow a reset through a register, but
with the reset entry narrowed to the synchronizers whose assertion stays in
their own domain (signoff/asrc_common.toml), the check on release 3.0's
netlist fails::

   FAIL  crossings    14 of 17 items passed
     fail unlisted/f48: 4 crossings with no [[crossing]] entry: dsp_rst_n
       (asynchronous) to u_reset_ahb_dsp.stage2 (hclk), in_rst_n (asynchronous)
       to u_reset_ahb_input.stage2 (hclk)
     fail unlisted/f44: the same 4

The new ``make reset-domains`` (scripts/reset_domains.py) lists every
register that takes a value which another domain's reset clears at any time,
with scan_mode and scan_en at 0 and hresetn synchronous to hclk, as the
constraints time it.

=================================================  ==================  =============
Clearing reset (synchronizer)                      Release 3.0          Release 3.1
=================================================  ==================  =============
u_reset_ahb_dsp into hresetn registers             71                   0
u_reset_ahb_dsp into the dsp port's request copy   45                   0
u_reset_ahb_input into hresetn registers           33                   0
u_reset_dsp into the bus side's response_hold      32                   0
u_reset_dsp into INPUT_CTRL                        1                    1 (settling)
u_reset_dsp_input into dsp read data and events    35                   35 (allowed)
=================================================  ==================  =============

The mend: the bus side now takes both resets through two-flop synchronizers
that assert as well as release on hclk (rtl/reset_sync_clocked.sv), so hclk
must run for three cycles of each reset. The event synchronizers' target
flops have no reset and follow the toggle, and a target pulse is held off
while the source reset, synchronized one stage shorter than the toggle, shows
asserted, so a source reset is never taken for an event. The dsp port's
request fields and response register have no reset, and the INPUT_CTRL write
strobe is registered once in the in_rst_n domain before it loads SOURCE, so
a strobe cut by dsp_rst_n settles within a cycle. The entries that remain on
3.1 are listed in the Makefile with that reason: the read data and the event
toggles take the loop's status and events that in_rst_n clears, so a read or
an event in the cycle of its assertion gives each bit's value before or after
the reset, with a cycle to settle. The check fails on its bad case and on
3.0's netlist (279 register inputs).

What was not run
----------------

The new bench runs ran with four lanes only. A two-lane build was not
simulated, though the changes do not depend on the lane count. The stall
sweep covers one critical phase and no stall that begins with samples already
in the FIFO. The power-up-then-manual case is covered only through its
dsp_rst_n variant, because the simulated SRAMs start from zero.
