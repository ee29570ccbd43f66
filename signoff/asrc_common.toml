# Modes, macros, scan, structure, crossings and supply of the asrc block

# Modes, the main one first
[[mode]]
name = "f48"
sdc = ["constraints/asrc.sdc"]
vars = { mode = "f48" }

[[mode]]
name = "f44"
sdc = ["constraints/asrc.sdc"]
vars = { mode = "f44" }

[[mode]]
name = "shift"
sdc = ["constraints/asrc.sdc"]
vars = { mode = "shift" }

# SRAM macros. The flow reads run-time copies of their LEFs with an antenna gate area on each
# input pin, since the kit's LEFs give none.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM Liberty limits address and mask slew to 0.04 ns, the end of its characterized range, which no driving cell meets. The constraints hold these pins to the block's own slew limit."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are added during layout. The RTL leaves scan_in unread and ties scan_out low."

# Cells that the structure check questions
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (sky130_fd_sc_hd__dlxtn) where a scan chain passes from one clock tree to another, as the specification's Test section requires. They are transparent while the previous tree's clock is low and carry only scan data."

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "The AHB-Lite slave takes NONSEQ and SEQ alike, and IDLE and BUSY both get a zero-wait OKAY (ASRC block interface, section AHB-Lite slave), so only htrans[1] decides whether a transfer is taken. The port stays for the standard interface."

# Crossings. The shift entry comes first in that mode.
[[crossing]]
scheme = "other"
from = ["dsp_rst_n", "in_rst_n"]
modes = ["shift"]
reason = "In scan_mode every reset synchronizer passes its reset port straight through, so the tester drives the resets directly during shift."

[[crossing]]
scheme = "synchroniser"
from = ["dsp_rst_n", "in_rst_n"]
to = ["u_reset_ahb_dsp.stage1", "u_reset_ahb_input.stage1"]
reason = "The bus side takes dsp_rst_n and in_rst_n through two-flop synchronizers on hclk that assert as well as release at hclk edges, so the handshake registers that they clear change only at hclk edges under the AHB transfer logic, which runs on hresetn. hclk must run for three cycles of each reset (integration notes, Reset sequencing)."

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "in_rst_n"]
to = ["u_reset_dsp.*", "u_reset_dsp_input.*", "u_reset_capture.*", "u_dsp_clock_mux.u_reset_pll48.*", "u_dsp_clock_mux.u_reset_pll44.*", "u_dsp_clock_mux.resetting_pll48", "u_dsp_clock_mux.resetting_pll44"]
reason = "Both resets are asserted at any time and released through a two-flop reset synchronizer on every clock that the datapath runs on (dsp_clk, the raw PLL clocks of the dsp clock mux and the bit clock). These assert with the pin and clear their own domain's logic at once. Another reset domain takes values from that logic only through synchronizers, registers without reset (the handshake's request fields and response), or one register that settles a cut strobe (the INPUT_CTRL write). The one exception is the dsp-side answer (read data and error flag) and the event toggles, which take INPUT_CTRL's ready flag and the loop's status and events that in_rst_n clears: a read or an event in the cycle of its assertion gives each bit's value before or after the reset, with a cycle to settle before the next register."

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*u_sync*.stage1"]
reason = "Every single-bit crossing enters a two-flop synchronizer: the FIFO Gray pointers, the access request and acknowledge, the event toggles, the family select, the clock mux handshakes and the branch state seen from hclk and dsp_clk."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_wdata", "u_ahb_slave.request_write"]
reason = "Address, data and direction of an access are held on hclk while the request is high, and the dsp side loads them only once it sees the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_dsp_port.response_rdata", "u_dsp_port.response_error"]
reason = "Read data and the error flag of an answer are held on dsp_clk while the acknowledge is high, and the bus side takes them only once it sees the synchronized acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.store"]
reason = "A FIFO slot is read only after the synchronized Gray write pointer shows it written, and it is not written again before the read pointer has come back."

[[crossing]]
scheme = "other"
from = ["u_bclk_mux.enable_aes", "u_bclk_mux.blocked_aes"]
to = ["u_input_capture.*"]
reason = "The retimed AES enable, held off by the branch's block, selects the lines that input capture reads. The enable changes only while the bit-clock mux output is stopped, half a bit-clock period before the first edge of the new branch. The block rises only while the AES bit clock stands still, and falls only while that branch is closed, so input capture sees no edge of it while the selection changes."

# A source change also holds off the frame write at the first edge of the new bit clock
[[crossing]]
scheme = "other"
from = ["u_bclk_mux.enable_aes", "u_bclk_mux.blocked_aes"]
to = ["u_sample_fifo.*"]
reason = "Input capture writes a frame only while the source select equals its registered copy, so the retimed AES enable, held off by the branch's block, reaches the FIFO's write side through the frame write. The enable changes only while the bit-clock mux output is stopped, half a bit-clock period before the first edge of the new branch, and the block only while the AES bit clock stands still or its branch is closed, so the write side sees no edge while the select changes."

[[crossing]]
scheme = "other"
from = ["u_reset_dsp_input.*"]
to = ["u_bclk_mux.beat_*"]
reason = "The heartbeat flops of the bit-clock mux run on the falling edge of each bit clock and are released by in_rst_n synchronized to dsp_clk. A release near a bit-clock edge can only shift the first heartbeat toggle by one bit-clock cycle."

[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_bclk_mux.enable_i2s", "u_bclk_mux.enable_aes"]
reason = "A branch request from dsp_clk is retimed on the falling edge of its bit clock and reaches only that branch's clock gate, half a bit-clock period later, and a synchronizer back to dsp_clk. A request changes once in a switch, so a sample taken while it changes delays the switch by one bit-clock cycle, and the half period of at least 40 ns lets it settle."

[[crossing]]
scheme = "other"
from = ["u_dsp_clock_mux.*"]
to = ["u_dsp_clock_mux.u_and_pll48", "u_dsp_clock_mux.u_and_pll44"]
reason = "A branch AND is cleared from the other PLL only after its own clock has shown no edge for 64 cycles, so the clear cannot cut a clock pulse."

[[crossing]]
scheme = "other"
from = ["u_bclk_mux.*"]
to = ["u_bclk_mux.u_and_i2s", "u_bclk_mux.u_and_aes"]
reason = "A branch AND is cleared from dsp_clk only after its bit clock has shown no edge for 64 dsp_clk cycles, so the clear cannot cut a clock pulse."

# Supply. The chip feeds both ends of every met5 strap, at the west and east edges. The points
# follow the outline in flow/outline.mk (die 2624.2 x 1749.47 um, release 3.0) and the strap pitch
# in flow/pdn.tcl, and move with either: 62 VDD and 63 VSS straps, 0.8 um inside each edge.
[power]
sources.VDD = [
    ["met5", 0.8, 46.24], ["met5", 2623.33, 46.24],
    ["met5", 0.8, 73.44], ["met5", 2623.33, 73.44],
    ["met5", 0.8, 100.64], ["met5", 2623.33, 100.64],
    ["met5", 0.8, 127.84], ["met5", 2623.33, 127.84],
    ["met5", 0.8, 155.04], ["met5", 2623.33, 155.04],
    ["met5", 0.8, 182.24], ["met5", 2623.33, 182.24],
    ["met5", 0.8, 209.44], ["met5", 2623.33, 209.44],
    ["met5", 0.8, 236.64], ["met5", 2623.33, 236.64],
    ["met5", 0.8, 263.84], ["met5", 2623.33, 263.84],
    ["met5", 0.8, 291.04], ["met5", 2623.33, 291.04],
    ["met5", 0.8, 318.24], ["met5", 2623.33, 318.24],
    ["met5", 0.8, 345.44], ["met5", 2623.33, 345.44],
    ["met5", 0.8, 372.64], ["met5", 2623.33, 372.64],
    ["met5", 0.8, 399.84], ["met5", 2623.33, 399.84],
    ["met5", 0.8, 427.04], ["met5", 2623.33, 427.04],
    ["met5", 0.8, 454.24], ["met5", 2623.33, 454.24],
    ["met5", 0.8, 481.44], ["met5", 2623.33, 481.44],
    ["met5", 0.8, 508.64], ["met5", 2623.33, 508.64],
    ["met5", 0.8, 535.84], ["met5", 2623.33, 535.84],
    ["met5", 0.8, 563.04], ["met5", 2623.33, 563.04],
    ["met5", 0.8, 590.24], ["met5", 2623.33, 590.24],
    ["met5", 0.8, 617.44], ["met5", 2623.33, 617.44],
    ["met5", 0.8, 644.64], ["met5", 2623.33, 644.64],
    ["met5", 0.8, 671.84], ["met5", 2623.33, 671.84],
    ["met5", 0.8, 699.04], ["met5", 2623.33, 699.04],
    ["met5", 0.8, 726.24], ["met5", 2623.33, 726.24],
    ["met5", 0.8, 753.44], ["met5", 2623.33, 753.44],
    ["met5", 0.8, 780.64], ["met5", 2623.33, 780.64],
    ["met5", 0.8, 807.84], ["met5", 2623.33, 807.84],
    ["met5", 0.8, 835.04], ["met5", 2623.33, 835.04],
    ["met5", 0.8, 862.24], ["met5", 2623.33, 862.24],
    ["met5", 0.8, 889.44], ["met5", 2623.33, 889.44],
    ["met5", 0.8, 916.64], ["met5", 2623.33, 916.64],
    ["met5", 0.8, 943.84], ["met5", 2623.33, 943.84],
    ["met5", 0.8, 971.04], ["met5", 2623.33, 971.04],
    ["met5", 0.8, 998.24], ["met5", 2623.33, 998.24],
    ["met5", 0.8, 1025.44], ["met5", 2623.33, 1025.44],
    ["met5", 0.8, 1052.64], ["met5", 2623.33, 1052.64],
    ["met5", 0.8, 1079.84], ["met5", 2623.33, 1079.84],
    ["met5", 0.8, 1107.04], ["met5", 2623.33, 1107.04],
    ["met5", 0.8, 1134.24], ["met5", 2623.33, 1134.24],
    ["met5", 0.8, 1161.44], ["met5", 2623.33, 1161.44],
    ["met5", 0.8, 1188.64], ["met5", 2623.33, 1188.64],
    ["met5", 0.8, 1215.84], ["met5", 2623.33, 1215.84],
    ["met5", 0.8, 1243.04], ["met5", 2623.33, 1243.04],
    ["met5", 0.8, 1270.24], ["met5", 2623.33, 1270.24],
    ["met5", 0.8, 1297.44], ["met5", 2623.33, 1297.44],
    ["met5", 0.8, 1324.64], ["met5", 2623.33, 1324.64],
    ["met5", 0.8, 1351.84], ["met5", 2623.33, 1351.84],
    ["met5", 0.8, 1379.04], ["met5", 2623.33, 1379.04],
    ["met5", 0.8, 1406.24], ["met5", 2623.33, 1406.24],
    ["met5", 0.8, 1433.44], ["met5", 2623.33, 1433.44],
    ["met5", 0.8, 1460.64], ["met5", 2623.33, 1460.64],
    ["met5", 0.8, 1487.84], ["met5", 2623.33, 1487.84],
    ["met5", 0.8, 1515.04], ["met5", 2623.33, 1515.04],
    ["met5", 0.8, 1542.24], ["met5", 2623.33, 1542.24],
    ["met5", 0.8, 1569.44], ["met5", 2623.33, 1569.44],
    ["met5", 0.8, 1596.64], ["met5", 2623.33, 1596.64],
    ["met5", 0.8, 1623.84], ["met5", 2623.33, 1623.84],
    ["met5", 0.8, 1651.04], ["met5", 2623.33, 1651.04],
    ["met5", 0.8, 1678.24], ["met5", 2623.33, 1678.24],
    ["met5", 0.8, 1705.44], ["met5", 2623.33, 1705.44]
]
sources.VSS = [
    ["met5", 0.8, 32.64], ["met5", 2623.33, 32.64],
    ["met5", 0.8, 59.84], ["met5", 2623.33, 59.84],
    ["met5", 0.8, 87.04], ["met5", 2623.33, 87.04],
    ["met5", 0.8, 114.24], ["met5", 2623.33, 114.24],
    ["met5", 0.8, 141.44], ["met5", 2623.33, 141.44],
    ["met5", 0.8, 168.64], ["met5", 2623.33, 168.64],
    ["met5", 0.8, 195.84], ["met5", 2623.33, 195.84],
    ["met5", 0.8, 223.04], ["met5", 2623.33, 223.04],
    ["met5", 0.8, 250.24], ["met5", 2623.33, 250.24],
    ["met5", 0.8, 277.44], ["met5", 2623.33, 277.44],
    ["met5", 0.8, 304.64], ["met5", 2623.33, 304.64],
    ["met5", 0.8, 331.84], ["met5", 2623.33, 331.84],
    ["met5", 0.8, 359.04], ["met5", 2623.33, 359.04],
    ["met5", 0.8, 386.24], ["met5", 2623.33, 386.24],
    ["met5", 0.8, 413.44], ["met5", 2623.33, 413.44],
    ["met5", 0.8, 440.64], ["met5", 2623.33, 440.64],
    ["met5", 0.8, 467.84], ["met5", 2623.33, 467.84],
    ["met5", 0.8, 495.04], ["met5", 2623.33, 495.04],
    ["met5", 0.8, 522.24], ["met5", 2623.33, 522.24],
    ["met5", 0.8, 549.44], ["met5", 2623.33, 549.44],
    ["met5", 0.8, 576.64], ["met5", 2623.33, 576.64],
    ["met5", 0.8, 603.84], ["met5", 2623.33, 603.84],
    ["met5", 0.8, 631.04], ["met5", 2623.33, 631.04],
    ["met5", 0.8, 658.24], ["met5", 2623.33, 658.24],
    ["met5", 0.8, 685.44], ["met5", 2623.33, 685.44],
    ["met5", 0.8, 712.64], ["met5", 2623.33, 712.64],
    ["met5", 0.8, 739.84], ["met5", 2623.33, 739.84],
    ["met5", 0.8, 767.04], ["met5", 2623.33, 767.04],
    ["met5", 0.8, 794.24], ["met5", 2623.33, 794.24],
    ["met5", 0.8, 821.44], ["met5", 2623.33, 821.44],
    ["met5", 0.8, 848.64], ["met5", 2623.33, 848.64],
    ["met5", 0.8, 875.84], ["met5", 2623.33, 875.84],
    ["met5", 0.8, 903.04], ["met5", 2623.33, 903.04],
    ["met5", 0.8, 930.24], ["met5", 2623.33, 930.24],
    ["met5", 0.8, 957.44], ["met5", 2623.33, 957.44],
    ["met5", 0.8, 984.64], ["met5", 2623.33, 984.64],
    ["met5", 0.8, 1011.84], ["met5", 2623.33, 1011.84],
    ["met5", 0.8, 1039.04], ["met5", 2623.33, 1039.04],
    ["met5", 0.8, 1066.24], ["met5", 2623.33, 1066.24],
    ["met5", 0.8, 1093.44], ["met5", 2623.33, 1093.44],
    ["met5", 0.8, 1120.64], ["met5", 2623.33, 1120.64],
    ["met5", 0.8, 1147.84], ["met5", 2623.33, 1147.84],
    ["met5", 0.8, 1175.04], ["met5", 2623.33, 1175.04],
    ["met5", 0.8, 1202.24], ["met5", 2623.33, 1202.24],
    ["met5", 0.8, 1229.44], ["met5", 2623.33, 1229.44],
    ["met5", 0.8, 1256.64], ["met5", 2623.33, 1256.64],
    ["met5", 0.8, 1283.84], ["met5", 2623.33, 1283.84],
    ["met5", 0.8, 1311.04], ["met5", 2623.33, 1311.04],
    ["met5", 0.8, 1338.24], ["met5", 2623.33, 1338.24],
    ["met5", 0.8, 1365.44], ["met5", 2623.33, 1365.44],
    ["met5", 0.8, 1392.64], ["met5", 2623.33, 1392.64],
    ["met5", 0.8, 1419.84], ["met5", 2623.33, 1419.84],
    ["met5", 0.8, 1447.04], ["met5", 2623.33, 1447.04],
    ["met5", 0.8, 1474.24], ["met5", 2623.33, 1474.24],
    ["met5", 0.8, 1501.44], ["met5", 2623.33, 1501.44],
    ["met5", 0.8, 1528.64], ["met5", 2623.33, 1528.64],
    ["met5", 0.8, 1555.84], ["met5", 2623.33, 1555.84],
    ["met5", 0.8, 1583.04], ["met5", 2623.33, 1583.04],
    ["met5", 0.8, 1610.24], ["met5", 2623.33, 1610.24],
    ["met5", 0.8, 1637.44], ["met5", 2623.33, 1637.44],
    ["met5", 0.8, 1664.64], ["met5", 2623.33, 1664.64],
    ["met5", 0.8, 1691.84], ["met5", 2623.33, 1691.84],
    ["met5", 0.8, 1719.04], ["met5", 2623.33, 1719.04]
]
