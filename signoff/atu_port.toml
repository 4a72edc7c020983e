include = "signoff/atu_port.limits.toml"
design = "designs/atu_port.json"

# The build folder; another run's is named with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/atu_port/synth/atu_port.v"
odb = "$build/atu_port/final/atu_port.odb"
gds = "$build/atu_port/final/atu_port.gds"

# MODES
[[mode]]
name = "gen5"
sdc = ["constraints/atu_port_gen5.sdc"]

[[mode]]
name = "gen4"
sdc = ["constraints/atu_port_gen4.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_port_shift.sdc"]

# PORT BUDGETS OF THE PARTITION
[[timing.port]]
name = ["rate_ack"]
modes = ["gen5", "gen4"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["axi_*"]
modes = ["gen5", "gen4"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["reg_*"]
modes = ["gen5", "gen4"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# MACROS
# The kit's LEF and Liberty, with models of our own, since the kit's have other pins.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Only in the top's RTL, which the bench simulates around this partition.
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["lrst_n", "frst_n", "crst_n"]
modes = ["gen5", "gen4"]
reason = "each domain's raw reset enters only its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rate_sel", "u_lclk_mux.u_en5_q", "u_lclk_mux.u_en4_q"]
to = ["u_lclk_mux.u_en5_s", "u_lclk_mux.u_en4_s"]
reason = "glitch-free link clock mux: rate_sel and the other branch's enable meet in a NOR gate ahead of each two-flop falling-edge synchronizer, so one clock is off before the other starts"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_xreset.hold_reg", "u_fabric_xreset.hold_reg", "u_link_xreset.in_reset_reg", "u_fabric_xreset.in_reset_reg"]
reason = "the hold and in-reset signals of the crossing reset handshake each pass a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bar_en[*]_reg", "u_regs.win_en[*]_reg", "u_regs.u_enable_sync.q[*]_reg", "u_rate_sync.q_reg"]
reason = "BAR and window enables cross into the link domain, and their link-side copies and rate_ack return to cclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_xreset.running_reg", "u_fabric_xreset.running_reg"]
reason = "link and fabric readiness reach the STATUS register through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_wbuf.write_gray[*]_reg", "u_wbuf.read_gray[*]_reg", "u_rob.u_landed_fifo.write_gray[*]_reg", "u_rob.u_landed_fifo.read_gray[*]_reg", "u_cmd_cdc.u_write_fifo.write_gray[*]_reg", "u_cmd_cdc.u_write_fifo.read_gray[*]_reg", "u_cmd_cdc.u_read_fifo.write_gray[*]_reg", "u_cmd_cdc.u_read_fifo.read_gray[*]_reg", "u_order.done_gray[*]_reg"]
gated_by = ["u_link_xreset.clear_n_reg", "u_fabric_xreset.clear_n_reg"]
reason = "Gray-coded FIFO pointers and the write-done count pass two-flop synchronizers, which the crossing handshake clears together with both ends."

[[crossing]]
scheme = "qualified"
from = ["u_rob.u_landed_fifo.store[*][*]_reg", "u_cmd_cdc.u_write_fifo.store[*][*]_reg", "u_cmd_cdc.u_read_fifo.store[*][*]_reg"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_bar*", "u_regs.g_win*"]
reason = "BAR and window fields change only while their enables are low on both sides, and the link side uses them only behind the synchronized enables"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cpl_request_reg", "u_regs.cpl_taken_reg"]
reason = "the request and return toggles of the completer ID handshake each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cpl_send[*]_reg"]
reason = "the link side loads the completer ID from the register clock's copy only when the synchronized request toggle changes, and the copy changes only once the returned toggle shows that load done"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "every AXI address is aligned to a 16-byte beat, and every burst stays within one 256-byte piece, so it has at most 16 beats"

[[allow]]
what = "unread_input"
names = ["axi_bresp", "reg_addr[0]", "reg_addr[1]"]
reason = "a write's response only counts for the fence whatever it says, and register addresses are word addresses"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan outputs stay tied low in the RTL"

# BENCH OF THE PARTITION ALONE
# The top reads no WLAST, so the partition's AXI write channel is also checked by a bench of the partition itself.
[[extra_bench]]
top = "atu_port_tb"
files = ["tb/atu_ref.sv", "tb/atu_port_tb.sv"]
plusargs = ["+test=axi_port"]
