# raton_rp3 sign-off configuration
include = "signoff/raton_rp3.limits.toml"
design = "design.json"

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
scheme = "other"
from = ["rst_n", "rx_rst_n"]
modes = ["scan_shift"]
reason = "In scan shift test_mode bypasses every reset synchronizer and rst_n drives the registers' resets directly; the tester holds it inactive while it shifts."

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
