# raton_rp3 sign-off configuration
include = "signoff/raton_rp3.limits.toml"
design = "design.json"

# Allow the bench, coverage and gate-level builds twice the default time. The coverage build once ran past the
# default on a loaded machine, before each test had a process of its own, and the gate-level builds were not timed since.
patience = 6

# the database that layout checks read; a run on an earlier stage sets it with -D odb=...
[vars]
odb = "build/raton_rp3/6_final.odb"

# modes on the one layout, the main one first
[[mode]]
name = "func_r4"
sdc = ["constraints/raton_rp3.func_r4.sdc"]

[[mode]]
name = "func_r2"
sdc = ["constraints/raton_rp3.func_r2.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/raton_rp3.scan_shift.sdc"]

# SRAM pins with a slew limit below every cell
[[timing.macro_pin]]
name = [
  "u_router.u_route_table.u_macro/addr0",
  "u_router.u_route_table.u_macro/addr1",
  "u_router.u_route_table.u_macro/wmask0",
  "u_scheduler.u_calendar*.u_macro/addr0",
  "u_scheduler.u_calendar*.u_macro/addr1",
  "u_scheduler.u_calendar*.u_macro/wmask0",
  "u_store.u_slice*.u_macro/addr0",
  "u_store.u_slice*.u_macro/addr1",
  "u_store.u_slice*.u_macro/wmask0",
]
reason = "The SRAMs' typical Liberty limits the address and mask pins to 0.04 ns, the end of its own input slew tables, which no sky130_fd_sc_hd driver reaches at the slow corner. They are held to the SDC's 0.5 ns, the default limit that the same Liberty sets on the macros' other inputs."

# A register clocked apart on purpose
[[timing.offset]]
name = ["u_aclk_divider.toggle*"]
reason = "The aclk divider's register is clocked from the core_clk root mux through one buffer, about 2.8 ns ahead of the core_clk leaves at ss, because it is aclk's source and the aclk tree after it must end among the core_clk leaves (aclk and core_clk form one skew group). In scan_shift its clear comes from rst_n like every register's, which makes it a port register there; its recovery and removal against rst_n are still timed. In the functional modes its clear is held off and the reset reaches it as data, timed for setup and hold."

# SRAMs from the kit
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# built views
[files]
synth = "build/raton_rp3/1_synth.v"
odb = "$odb"
gds = "build/raton_rp3/6_final.gds"

# hand-off views, committed from make handoff on the hand-off layout
[[rebuilt]]
committed = "handoff/raton_rp3.lef"
built = "build/raton_rp3/handoff/raton_rp3.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/raton_rp3/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/raton_rp3/handoff/*.sdc"

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop for its scan twin and stitches eight chains from scan_in to scan_out after placement; functional modes hold scan_en and test_mode at 0."

# lockup latches between chain segments on different clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each scan chain passes through a lockup latch where it moves from one clock tree to another, so that shift holds at the skew between the trees."

# ports that the interface specification fixes or ignores
[[allow]]
what = "constant_output"
names = ["m_axis_tuser[27]", "m_axis_tuser[28]", "m_axis_tuser[29]", "m_axis_tuser[30]", "m_axis_tuser[31]", "s_axil_bresp[0]", "s_axil_rresp[0]", "tx0_k[0]", "tx0_k[1]", "tx0_k[2]", "tx1_k[0]", "tx1_k[1]", "tx1_k[2]", "tx2_k[0]", "tx2_k[1]", "tx2_k[2]", "tx3_k[0]", "tx3_k[1]", "tx3_k[2]"]
reason = "m_axis_tuser bits 31:27 are 0 by the interface specification. The slave answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response is 0. TX words are group aligned and the only K character that the TX framer sends is the idle byte in lane 3, so K flags 2:0 of every TX word are 0."

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb", "s_axis_tuser[24]", "s_axis_tuser[25]", "s_axis_tuser[26]", "s_axis_tuser[27]", "s_axis_tuser[28]", "s_axis_tuser[29]", "s_axis_tuser[30]", "s_axis_tuser[31]"]
reason = "Only aligned 32-bit accesses are decoded, so address bits 1:0 are ignored, and write strobes are ignored by the interface specification. s_axis_tuser bits 31:24 are ignored by the interface specification."

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rp1_fcb"]
to = ["u_timing.u_fcb_sync.first_stage"]
reason = "The RP1 frame-clock burst is an outside pin, asynchronous to core_clk."

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_rx_port.u_fifo.write_gray", "g_link[*].u_rx_port.u_fifo.write_binary", "g_link[*].u_rx_port.u_fifo.read_gray", "g_link[*].u_rx_port.u_fifo.read_binary", "g_link[*].u_tx_framer.u_fifo.write_gray", "g_link[*].u_tx_framer.u_fifo.write_binary", "g_link[*].u_tx_framer.u_fifo.read_gray", "g_link[*].u_tx_framer.u_fifo.read_binary"]
reason = "Gray-coded word FIFO pointers, registered on their own side; synthesis merges the top Gray bit with the top binary bit, which is the same register."

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_rx_port.rx_marker_toggle", "u_timing.g_link[*].publish_toggle", "g_link[*].u_tx_framer.port_start"]
reason = "Single-bit toggles and levels: the RX frame marker into the TX word domain, a new round-trip figure into core_clk, and the TX FIFO's first fill into the TX word domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.link_rate"]
reason = "The rate select is a register bit that changes only by a register write; each TX clock mux side and the round-trip logic synchronize it."

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_tx_reset.stages"]
to = ["u_timing.g_link[*].u_tx_up_sync.first_stage"]
reason = "The TX word domain's synchronized reset, seen in core_clk to clear the round-trip figure."

[[crossing]]
scheme = "qualified"
from = ["g_link[*].u_rx_port.u_fifo.memory", "g_link[*].u_tx_framer.u_fifo.memory"]
reason = "Word FIFO entries, read only after the synchronized write pointer has passed them, so each is held for at least two read clocks before it is read."

[[crossing]]
scheme = "qualified"
from = ["u_timing.g_link[*].held_valid", "u_timing.g_link[*].held_figure"]
reason = "The round-trip figure and its valid flag are held in the TX word domain and taken into core_clk only on the synchronized publish toggle."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "The block reset is asserted asynchronously and released through a reset synchronizer in each domain."

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
reason = "The PCS link reset resets the RX word domain through its reset synchronizer and is synchronized into core_clk and the TX word domain as a level."

[[crossing]]
scheme = "reset"
from = ["u_regs.tx_reset"]
to = ["g_link[*].u_tx_reset.stages"]
reason = "The TX reset bit resets the TX word domain through that domain's reset synchronizer."
