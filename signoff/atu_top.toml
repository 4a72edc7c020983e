include = ["signoff/atu_top.limits.toml", "signoff/atu_top.power.toml"]
design = "designs/atu_top.json"

# The timing audit of one mode and corner had not finished after 60 minutes
# (the default patience of 3) beside three other runs (run top_route_02).
patience = 8

[files]
synth = "build/atu_top/synth/atu_top.v"
odb = "build/atu_top/final/atu_top.odb"
gds = "build/atu_top/final/atu_top.gds"

# MODES
[[mode]]
name = "gen5"
sdc = ["constraints/atu_top_gen5.sdc"]

[[mode]]
name = "gen4"
sdc = ["constraints/atu_top_gen4.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_top_shift.sdc"]

# PORT BUDGETS OF THE LINK PORTS
# They pass straight to the partitions, whose pins have the same budget.
[[timing.port]]
name = ["p*_rx_*", "p*_tx_*", "p*_rate_ack"]
modes = ["gen5", "gen4"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "atu_port"
lef = "build/atu_port/views/atu_port.lef"
gds = "build/atu_port/final/atu_port.gds"
lib = { slow = "build/atu_port/views/atu_port_slow.lib", typical = "build/atu_port/views/atu_port_typical.lib", fast = "build/atu_port/views/atu_port_fast.lib" }

# Inside the partition, which the top simulates as its RTL.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# CROSSINGS
# A partition is seen here through its Liberty model, which relates every pin
# to sclk as well as to its functional clock, for the shift mode. Case
# analysis does not reach inside the model, so with test_mode at 0 the fclk
# and cclk paths between the partitions and the top's registers read as
# crossings from or to sclk.
[[crossing]]
scheme = "other"
from = ["p*_lrst_n", "frst_n", "crst_n"]
to = ["u_port*.lrst_n", "u_port*.frst_n", "u_port*.crst_n"]
modes = ["gen5", "gen4"]
reason = "each partition takes its three resets through two-flop reset synchronizers of its own, which the partition's crossings check judges"

[[crossing]]
scheme = "other"
from = ["p*_rate_sel"]
to = ["u_port*.rate_sel"]
modes = ["gen5", "gen4"]
reason = "each partition brings rate_sel into its link clocks through the glitch-free mux's own synchronizing flops, which the partition's crossings check judges"

[[crossing]]
scheme = "other"
from = ["u_port*.axi_*"]
to = ["u_noc0.*", "u_noc1.*"]
modes = ["gen5", "gen4"]
reason = "fclk paths from a partition's AXI output pins into the NoC ports' registers, which sclk does not clock while test_mode is 0; they are timed as fclk paths"

[[crossing]]
scheme = "other"
from = ["u_port*.reg_rdata", "u_port*.reg_ack"]
to = ["u_reg_port.*"]
modes = ["gen5", "gen4"]
reason = "cclk paths from a partition's register port output pins into the top's register port, which sclk does not clock while test_mode is 0; they are timed as cclk paths"

[[crossing]]
scheme = "other"
from = ["u_noc0.*", "u_noc1.*"]
to = ["u_port*.axi_*"]
modes = ["gen5", "gen4"]
reason = "fclk paths from the NoC ports' registers into a partition's AXI input pins, behind which sclk clocks no register while test_mode is 0; they are timed as fclk paths"

[[crossing]]
scheme = "other"
from = ["u_reg_port.*"]
to = ["u_port*.reg_*"]
modes = ["gen5", "gen4"]
reason = "cclk paths from the top's register port into a partition's register input pins, behind which sclk clocks no register while test_mode is 0; they are timed as cclk paths"

[[crossing]]
scheme = "reset"
from = ["frst_n", "crst_n"]
to = ["u_frst_sync.*", "u_crst_sync.*"]
modes = ["gen5", "gen4"]
reason = "the top's fabric and register resets enter only their own two-flop reset synchronizers"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["noc0_awaddr[0]", "noc0_awaddr[1]", "noc0_awaddr[2]", "noc0_awaddr[3]", "noc0_awaddr[4]", "noc0_awaddr[5]", "noc0_araddr[0]", "noc0_araddr[1]", "noc0_araddr[2]", "noc0_araddr[3]", "noc0_araddr[4]", "noc0_araddr[5]", "noc0_awid[0]", "noc0_awid[1]", "noc0_awid[2]", "noc0_awid[3]", "noc0_awlen[2]", "noc0_awlen[3]", "noc0_awlen[4]", "noc0_awlen[5]", "noc0_awlen[6]", "noc0_awlen[7]", "noc1_awaddr[0]", "noc1_awaddr[1]", "noc1_awaddr[2]", "noc1_awaddr[3]", "noc1_awaddr[4]", "noc1_awaddr[5]", "noc1_araddr[0]", "noc1_araddr[1]", "noc1_araddr[2]", "noc1_araddr[3]", "noc1_araddr[4]", "noc1_araddr[5]", "noc1_awid[0]", "noc1_awid[1]", "noc1_awid[2]", "noc1_awid[3]", "noc1_awlen[2]", "noc1_awlen[3]", "noc1_awlen[4]", "noc1_awlen[5]", "noc1_awlen[6]", "noc1_awlen[7]"]
reason = "NoC addresses are aligned to 64-byte lines, every write of a partition carries ID {p, 4'b0000}, and a partition's burst never crosses a 256-byte boundary, so a NoC write burst holds at most four lines"

[[allow]]
what = "unread_input"
names = ["noc0_bid[0]", "noc0_bid[1]", "noc0_bid[2]", "noc0_bid[3]", "noc1_bid[0]", "noc1_bid[1]", "noc1_bid[2]", "noc1_bid[3]"]
reason = "every NoC write carries ID {p, 4'b0000}, so a B response's low four ID bits are always zero and only the partition number is decoded"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan outputs stay tied low in the RTL"
