# The bump feed points come from the floorplan generator.
include = ["signoff/spm_cache.limits.toml", "flow/power_sources.toml"]
design = "design.json"

# The timing audit of shift mode at SS ran past its 60 minutes on the ECO layout
# while another sign-off run shared the machine, so every time-out is doubled.
patience = 6

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Two more random seeds, on the RTL only. The design's own list holds at most 12 runs,
# and the gate-level runs keep the BIST fault runs in their place.
[[extra_bench]]
top = "spm_cache_tb"
files = ["tb/spm_tb_axi.sv", "tb/spm_cache_tb.sv"]
plusargs = ["+test=random +seed=2", "+test=random +seed=3"]

# SRAM macros of the kit, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# Power at the peak workload: both ports storing to alternating banks while a
# fetch descriptor runs fills, which draws more than the at-speed BIST
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# Structure
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
         "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
         "axi_arsize", "axi_awsize", "axi_arburst", "axi_awburst", "axi_arcache", "axi_awcache", "axi_arprot", "axi_awprot"]
reason = "every access moves aligned 32-byte beats in INCR bursts of at most two, with fixed cache and protection attributes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset straight to its registers"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.instruction", "u_tap.start"]
reason = "IEEE 1149.1 resets the TAP controller, its instruction and MBIST_CTRL at once so that trst_n works with TCK stopped, and TMS is held high while it releases"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n", "trst_n"]
reason = "asserted at once and released through a two-flop synchronizer in each domain that it resets; rst_n also has one in the cfg_clk domain, where it clears the register bridge's acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request_level", "u_cfg_bridge.acknowledge_level", "u_tap.start", "u_mbist.done_q"]
reason = "levels of the register handshake and of the MBIST start and done, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.addr_q", "u_cfg_bridge.write_q", "u_cfg_bridge.wdata_q"]
reason = "held by the cfg half from the request until the acknowledge, and used by the core only after the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.rdata_hold"]
reason = "held by the core half before it raises the acknowledge level, and taken by the cfg half only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bank_h*_p*_w*.fail", "u_tag_h*_m*.fail"]
reason = "the fail flags are stable while MBIST done is high, and the TAP captures them only with the synchronized done"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held for the whole of a test and tied low in the application"

[files]
synth = "build/synth/spm_cache.v"
def = "build/pnr/results/asap7/spm_cache/base/6_final.def"
gds = "build/pnr/results/asap7/spm_cache/base/6_final.gds"

[frozen]
start = "release/1.2/pins_outline.def"
keep = ["pins", "pin_order", "outline"]
reason = "a drop-in for releases 1.2 to 2.1: the same pins, pin order, die and core, from the outline, rows, macros and pins of the release 1.2 final layout"
