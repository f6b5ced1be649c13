include = "signoff/hpf.limits.toml"
design = "$build/eco_1_1/src/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/eco_1_1/synth/hpf.v"
def = "$build/eco_1_1/final/hpf.def"
gds = "$build/eco_1_1/final/hpf.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpf_shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "ctrl_pll"
lef = "views/ctrl_pll.lef"
lib = { slow = "views/ctrl_pll_ss.lib", typical = "views/ctrl_pll_tt.lib", fast = "views/ctrl_pll_ff.lib" }
model = ["models/ctrl_pll.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[power]
mode = "func"
workload = "test=workload"
# feed points of the 16 um bump pads on their M9 straps, as the power grid script writes them
sources.VDD = [["M9", 108.540, 101.744], ["M9", 108.540, 104.144], ["M9", 108.540, 106.544], ["M9", 108.540, 108.944], ["M9", 108.540, 111.344], ["M9", 108.540, 179.344], ["M9", 108.540, 181.744], ["M9", 108.540, 184.144], ["M9", 108.540, 186.544], ["M9", 108.540, 188.944], ["M9", 108.540, 19.344], ["M9", 108.540, 191.344], ["M9", 108.540, 21.744], ["M9", 108.540, 24.144], ["M9", 108.540, 26.544], ["M9", 108.540, 28.944], ["M9", 108.540, 31.344], ["M9", 108.540, 99.344], ["M9", 116.540, 101.744], ["M9", 116.540, 104.144], ["M9", 116.540, 106.544], ["M9", 116.540, 108.944], ["M9", 116.540, 111.344], ["M9", 116.540, 179.344], ["M9", 116.540, 181.744], ["M9", 116.540, 184.144], ["M9", 116.540, 186.544], ["M9", 116.540, 188.944], ["M9", 116.540, 19.344], ["M9", 116.540, 191.344], ["M9", 116.540, 21.744], ["M9", 116.540, 24.144], ["M9", 116.540, 26.544], ["M9", 116.540, 28.944], ["M9", 116.540, 31.344], ["M9", 116.540, 99.344], ["M9", 148.540, 139.344], ["M9", 148.540, 141.744], ["M9", 148.540, 144.144], ["M9", 148.540, 146.544], ["M9", 148.540, 148.944], ["M9", 148.540, 151.344], ["M9", 148.540, 59.344], ["M9", 148.540, 61.744], ["M9", 148.540, 64.144], ["M9", 148.540, 66.544], ["M9", 148.540, 68.944], ["M9", 148.540, 71.344], ["M9", 156.540, 139.344], ["M9", 156.540, 141.744], ["M9", 156.540, 144.144], ["M9", 156.540, 146.544], ["M9", 156.540, 148.944], ["M9", 156.540, 151.344], ["M9", 156.540, 59.344], ["M9", 156.540, 61.744], ["M9", 156.540, 64.144], ["M9", 156.540, 66.544], ["M9", 156.540, 68.944], ["M9", 156.540, 71.344], ["M9", 28.540, 101.744], ["M9", 28.540, 104.144], ["M9", 28.540, 106.544], ["M9", 28.540, 108.944], ["M9", 28.540, 111.344], ["M9", 28.540, 179.344], ["M9", 28.540, 181.744], ["M9", 28.540, 184.144], ["M9", 28.540, 186.544], ["M9", 28.540, 188.944], ["M9", 28.540, 19.344], ["M9", 28.540, 191.344], ["M9", 28.540, 21.744], ["M9", 28.540, 24.144], ["M9", 28.540, 26.544], ["M9", 28.540, 28.944], ["M9", 28.540, 31.344], ["M9", 28.540, 99.344], ["M9", 36.540, 101.744], ["M9", 36.540, 104.144], ["M9", 36.540, 106.544], ["M9", 36.540, 108.944], ["M9", 36.540, 111.344], ["M9", 36.540, 179.344], ["M9", 36.540, 181.744], ["M9", 36.540, 184.144], ["M9", 36.540, 186.544], ["M9", 36.540, 188.944], ["M9", 36.540, 19.344], ["M9", 36.540, 191.344], ["M9", 36.540, 21.744], ["M9", 36.540, 24.144], ["M9", 36.540, 26.544], ["M9", 36.540, 28.944], ["M9", 36.540, 31.344], ["M9", 36.540, 99.344], ["M9", 68.540, 139.344], ["M9", 68.540, 141.744], ["M9", 68.540, 144.144], ["M9", 68.540, 146.544], ["M9", 68.540, 148.944], ["M9", 68.540, 151.344], ["M9", 68.540, 219.344], ["M9", 68.540, 221.744], ["M9", 68.540, 224.144], ["M9", 68.540, 226.544], ["M9", 68.540, 228.944], ["M9", 68.540, 231.344], ["M9", 68.540, 59.344], ["M9", 68.540, 61.744], ["M9", 68.540, 64.144], ["M9", 68.540, 66.544], ["M9", 68.540, 68.944], ["M9", 68.540, 71.344], ["M9", 76.540, 139.344], ["M9", 76.540, 141.744], ["M9", 76.540, 144.144], ["M9", 76.540, 146.544], ["M9", 76.540, 148.944], ["M9", 76.540, 151.344], ["M9", 76.540, 219.344], ["M9", 76.540, 221.744], ["M9", 76.540, 224.144], ["M9", 76.540, 226.544], ["M9", 76.540, 228.944], ["M9", 76.540, 231.344], ["M9", 76.540, 59.344], ["M9", 76.540, 61.744], ["M9", 76.540, 64.144], ["M9", 76.540, 66.544], ["M9", 76.540, 68.944], ["M9", 76.540, 71.344]]
sources.VSS = [["M9", 104.540, 139.344], ["M9", 104.540, 141.744], ["M9", 104.540, 144.144], ["M9", 104.540, 146.544], ["M9", 104.540, 148.944], ["M9", 104.540, 151.344], ["M9", 104.540, 219.344], ["M9", 104.540, 221.744], ["M9", 104.540, 224.144], ["M9", 104.540, 226.544], ["M9", 104.540, 228.944], ["M9", 104.540, 231.344], ["M9", 104.540, 59.344], ["M9", 104.540, 61.744], ["M9", 104.540, 64.144], ["M9", 104.540, 66.544], ["M9", 104.540, 68.944], ["M9", 104.540, 71.344], ["M9", 112.540, 139.344], ["M9", 112.540, 141.744], ["M9", 112.540, 144.144], ["M9", 112.540, 146.544], ["M9", 112.540, 148.944], ["M9", 112.540, 151.344], ["M9", 112.540, 219.344], ["M9", 112.540, 221.744], ["M9", 112.540, 224.144], ["M9", 112.540, 226.544], ["M9", 112.540, 228.944], ["M9", 112.540, 231.344], ["M9", 112.540, 59.344], ["M9", 112.540, 61.744], ["M9", 112.540, 64.144], ["M9", 112.540, 66.544], ["M9", 112.540, 68.944], ["M9", 112.540, 71.344], ["M9", 144.540, 101.744], ["M9", 144.540, 104.144], ["M9", 144.540, 106.544], ["M9", 144.540, 108.944], ["M9", 144.540, 111.344], ["M9", 144.540, 19.344], ["M9", 144.540, 21.744], ["M9", 144.540, 24.144], ["M9", 144.540, 26.544], ["M9", 144.540, 28.944], ["M9", 144.540, 31.344], ["M9", 144.540, 99.344], ["M9", 152.540, 101.744], ["M9", 152.540, 104.144], ["M9", 152.540, 106.544], ["M9", 152.540, 108.944], ["M9", 152.540, 111.344], ["M9", 152.540, 19.344], ["M9", 152.540, 21.744], ["M9", 152.540, 24.144], ["M9", 152.540, 26.544], ["M9", 152.540, 28.944], ["M9", 152.540, 31.344], ["M9", 152.540, 99.344], ["M9", 24.540, 139.344], ["M9", 24.540, 141.744], ["M9", 24.540, 144.144], ["M9", 24.540, 146.544], ["M9", 24.540, 148.944], ["M9", 24.540, 151.344], ["M9", 24.540, 219.344], ["M9", 24.540, 221.744], ["M9", 24.540, 224.144], ["M9", 24.540, 226.544], ["M9", 24.540, 228.944], ["M9", 24.540, 231.344], ["M9", 24.540, 59.344], ["M9", 24.540, 61.744], ["M9", 24.540, 64.144], ["M9", 24.540, 66.544], ["M9", 24.540, 68.944], ["M9", 24.540, 71.344], ["M9", 32.540, 139.344], ["M9", 32.540, 141.744], ["M9", 32.540, 144.144], ["M9", 32.540, 146.544], ["M9", 32.540, 148.944], ["M9", 32.540, 151.344], ["M9", 32.540, 219.344], ["M9", 32.540, 221.744], ["M9", 32.540, 224.144], ["M9", 32.540, 226.544], ["M9", 32.540, 228.944], ["M9", 32.540, 231.344], ["M9", 32.540, 59.344], ["M9", 32.540, 61.744], ["M9", 32.540, 64.144], ["M9", 32.540, 66.544], ["M9", 32.540, 68.944], ["M9", 32.540, 71.344], ["M9", 64.540, 101.744], ["M9", 64.540, 104.144], ["M9", 64.540, 106.544], ["M9", 64.540, 108.944], ["M9", 64.540, 111.344], ["M9", 64.540, 179.344], ["M9", 64.540, 181.744], ["M9", 64.540, 184.144], ["M9", 64.540, 186.544], ["M9", 64.540, 188.944], ["M9", 64.540, 19.344], ["M9", 64.540, 191.344], ["M9", 64.540, 21.744], ["M9", 64.540, 24.144], ["M9", 64.540, 26.544], ["M9", 64.540, 28.944], ["M9", 64.540, 31.344], ["M9", 64.540, 99.344], ["M9", 72.540, 101.744], ["M9", 72.540, 104.144], ["M9", 72.540, 106.544], ["M9", 72.540, 108.944], ["M9", 72.540, 111.344], ["M9", 72.540, 179.344], ["M9", 72.540, 181.744], ["M9", 72.540, 184.144], ["M9", 72.540, 186.544], ["M9", 72.540, 188.944], ["M9", 72.540, 19.344], ["M9", 72.540, 191.344], ["M9", 72.540, 21.744], ["M9", 72.540, 24.144], ["M9", 72.540, 26.544], ["M9", 72.540, 28.944], ["M9", 72.540, 31.344], ["M9", 72.540, 99.344]]
sources.VDDA = [["M9", 144.040, 226.144], ["M9", 146.640, 226.144], ["M9", 149.240, 226.144], ["M9", 151.840, 226.144], ["M9", 154.440, 226.144], ["M9", 157.040, 226.144]]
sources.VSSA = [["M9", 144.040, 186.144], ["M9", 146.640, 186.144], ["M9", 149.240, 186.144], ["M9", 151.840, 186.144], ["M9", 154.440, 186.144], ["M9", 157.040, 186.144]]

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the scan bit where a chain passes from one functional clock tree to the other"

[[allow]]
what = "unread_input"
names = ["snoop_addr[0]", "snoop_addr[1]", "snoop_addr[2]", "snoop_addr[3]", "snoop_addr[4]", "snoop_addr[5]", "snoop_addr[6]", "snoop_addr[7]", "snoop_addr[8]", "snoop_addr[9]", "snoop_addr[10]", "snoop_addr[11]"]
reason = "the filter tracks 4 KiB pages, so the offset bits of the snooped address are never read"

# crossings
# The shift constraints leave scan_en free, so in shift the functional inputs reach their registers
# as asynchronous inputs, bounded by one core period. The tester holds them still while the chains
# shift and through each capture cycle.
[[crossing]]
scheme = "static"
from = ["snoop_valid", "snoop_addr", "snoop_opcode", "promo_ready", "rbus_in_valid", "rbus_in_poison", "rbus_in_tag", "rbus_in_data", "ring_in_valid", "ring_in_cmd", "ring_in_addr", "ring_in_data", "ring_node_id"]
modes = ["shift"]
reason = "the functional inputs hold still while the chains shift and through capture at test_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_pll.LOCK"]
to = ["u_core_reset.meta_q", "u_core_reset.sync_q"]
modes = ["func"]
reason = "the core reset synchronizer asserts at once while core_rst_n is low or the PLL is not locked, and releases on core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta_q", "u_ring_reset.sync_q"]
modes = ["func"]
reason = "the ring reset synchronizer asserts at once and releases on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK"]
to = ["u_lock_sync.meta_q"]
reason = "LOCK is read in the ring domain for the PLL status register through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_ring.req_q"]
to = ["u_crossing_core.u_req_sync.meta_q"]
reason = "the handshake request enters the core domain through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_core.ack_q"]
to = ["u_crossing_ring.u_ack_sync.meta_q"]
reason = "the handshake acknowledge enters the ring domain through two flops"

# The flops of the crossing reset are spare flops of release 1.0 and keep their names:
# crossing_reset_q is spare_east_south_8_flop, u_reset_sync.meta_q spare_middle_7_flop,
# seen_q spare_east_south_6_flop and u_seen_sync.meta_q spare_east_south_4_flop.
[[crossing]]
scheme = "synchroniser"
from = ["spare_east_south_8_flop"]
to = ["spare_middle_7_flop"]
reason = "the crossing reset (u_crossing_core.crossing_reset_q) enters the ring domain through two flops (u_crossing_ring.u_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["spare_east_south_6_flop"]
to = ["spare_east_south_4_flop"]
reason = "the ring's answer to the crossing reset (u_crossing_ring.seen_q) enters the core domain through two flops (u_crossing_core.u_seen_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_ring.cfg_copy_q"]
to = ["u_crossing_core.cfg_q"]
reason = "the configuration copy is held from the request until the acknowledge, and the core loads it through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_core.snapshot_q"]
to = ["u_crossing_ring.stats_q"]
reason = "the statistics snapshot is held until the next handshake, and the ring loads it through a clock gate enabled by the synchronized acknowledge"

# metal-only change against the released layout
[frozen]
start = "$build/final/hpf.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change routes again only the nets whose pins it moves: the 27 outputs of the spares it
# connects, the tie nets of their 7 groups, 5 clock leaf nets and 5 nets of release 1.0.
[[goal]]
figure = "nets_rerouted"
max = 44

# faults
[[fault]]
patch = "tests/faults/crossing_release_1_0.patch"
fails = "bench"
