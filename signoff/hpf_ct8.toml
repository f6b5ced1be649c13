include = "signoff/hpf_ct8.limits.toml"
design = "$build/ct8/src/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/ct8/synth/hpf.v"
def = "$build/ct8/final/hpf.def"
gds = "$build/ct8/final/hpf.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpf_shift_1_2.sdc"]

# scan ports
# They are timed against the falling edge of test_clk, on which the chip launches scan_in and
# takes scan_out, with a window of 2.0 ns either side of that edge, as in release 1.2.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-2.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-2.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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
sources.VDD = [["M9", 1.662, 157.648], ["M9", 1.662, 160.048], ["M9", 1.662, 162.448], ["M9", 1.662, 164.848], ["M9", 1.662, 167.248], ["M9", 1.662, 169.648], ["M9", 1.662, 2.448], ["M9", 1.662, 237.648], ["M9", 1.662, 240.048], ["M9", 1.662, 242.448], ["M9", 1.662, 244.848], ["M9", 1.662, 247.248], ["M9", 1.662, 249.648], ["M9", 1.662, 4.848], ["M9", 1.662, 7.248], ["M9", 1.662, 77.648], ["M9", 1.662, 80.048], ["M9", 1.662, 82.448], ["M9", 1.662, 84.848], ["M9", 1.662, 87.248], ["M9", 1.662, 89.648], ["M9", 1.662, 9.648], ["M9", 121.662, 117.648], ["M9", 121.662, 120.048], ["M9", 121.662, 122.448], ["M9", 121.662, 124.848], ["M9", 121.662, 127.248], ["M9", 121.662, 129.648], ["M9", 121.662, 197.648], ["M9", 121.662, 200.048], ["M9", 121.662, 202.448], ["M9", 121.662, 204.848], ["M9", 121.662, 207.248], ["M9", 121.662, 209.648], ["M9", 121.662, 37.648], ["M9", 121.662, 40.048], ["M9", 121.662, 42.448], ["M9", 121.662, 44.848], ["M9", 121.662, 47.248], ["M9", 121.662, 49.648], ["M9", 129.662, 117.648], ["M9", 129.662, 120.048], ["M9", 129.662, 122.448], ["M9", 129.662, 124.848], ["M9", 129.662, 127.248], ["M9", 129.662, 129.648], ["M9", 129.662, 197.648], ["M9", 129.662, 200.048], ["M9", 129.662, 202.448], ["M9", 129.662, 204.848], ["M9", 129.662, 207.248], ["M9", 129.662, 209.648], ["M9", 129.662, 37.648], ["M9", 129.662, 40.048], ["M9", 129.662, 42.448], ["M9", 129.662, 44.848], ["M9", 129.662, 47.248], ["M9", 129.662, 49.648], ["M9", 161.662, 157.648], ["M9", 161.662, 160.048], ["M9", 161.662, 162.448], ["M9", 161.662, 164.848], ["M9", 161.662, 167.248], ["M9", 161.662, 169.648], ["M9", 161.662, 2.448], ["M9", 161.662, 4.848], ["M9", 161.662, 7.248], ["M9", 161.662, 77.648], ["M9", 161.662, 80.048], ["M9", 161.662, 82.448], ["M9", 161.662, 84.848], ["M9", 161.662, 87.248], ["M9", 161.662, 89.648], ["M9", 161.662, 9.648], ["M9", 169.662, 157.648], ["M9", 169.662, 160.048], ["M9", 169.662, 162.448], ["M9", 169.662, 164.848], ["M9", 169.662, 167.248], ["M9", 169.662, 169.648], ["M9", 169.662, 2.448], ["M9", 169.662, 4.848], ["M9", 169.662, 7.248], ["M9", 169.662, 77.648], ["M9", 169.662, 80.048], ["M9", 169.662, 82.448], ["M9", 169.662, 84.848], ["M9", 169.662, 87.248], ["M9", 169.662, 89.648], ["M9", 169.662, 9.648], ["M9", 41.662, 117.648], ["M9", 41.662, 120.048], ["M9", 41.662, 122.448], ["M9", 41.662, 124.848], ["M9", 41.662, 127.248], ["M9", 41.662, 129.648], ["M9", 41.662, 197.648], ["M9", 41.662, 200.048], ["M9", 41.662, 202.448], ["M9", 41.662, 204.848], ["M9", 41.662, 207.248], ["M9", 41.662, 209.648], ["M9", 41.662, 37.648], ["M9", 41.662, 40.048], ["M9", 41.662, 42.448], ["M9", 41.662, 44.848], ["M9", 41.662, 47.248], ["M9", 41.662, 49.648], ["M9", 49.662, 117.648], ["M9", 49.662, 120.048], ["M9", 49.662, 122.448], ["M9", 49.662, 124.848], ["M9", 49.662, 127.248], ["M9", 49.662, 129.648], ["M9", 49.662, 197.648], ["M9", 49.662, 200.048], ["M9", 49.662, 202.448], ["M9", 49.662, 204.848], ["M9", 49.662, 207.248], ["M9", 49.662, 209.648], ["M9", 49.662, 37.648], ["M9", 49.662, 40.048], ["M9", 49.662, 42.448], ["M9", 49.662, 44.848], ["M9", 49.662, 47.248], ["M9", 49.662, 49.648], ["M9", 81.662, 157.648], ["M9", 81.662, 160.048], ["M9", 81.662, 162.448], ["M9", 81.662, 164.848], ["M9", 81.662, 167.248], ["M9", 81.662, 169.648], ["M9", 81.662, 2.448], ["M9", 81.662, 237.648], ["M9", 81.662, 240.048], ["M9", 81.662, 242.448], ["M9", 81.662, 244.848], ["M9", 81.662, 247.248], ["M9", 81.662, 249.648], ["M9", 81.662, 4.848], ["M9", 81.662, 7.248], ["M9", 81.662, 77.648], ["M9", 81.662, 80.048], ["M9", 81.662, 82.448], ["M9", 81.662, 84.848], ["M9", 81.662, 87.248], ["M9", 81.662, 89.648], ["M9", 81.662, 9.648], ["M9", 89.662, 157.648], ["M9", 89.662, 160.048], ["M9", 89.662, 162.448], ["M9", 89.662, 164.848], ["M9", 89.662, 167.248], ["M9", 89.662, 169.648], ["M9", 89.662, 2.448], ["M9", 89.662, 237.648], ["M9", 89.662, 240.048], ["M9", 89.662, 242.448], ["M9", 89.662, 244.848], ["M9", 89.662, 247.248], ["M9", 89.662, 249.648], ["M9", 89.662, 4.848], ["M9", 89.662, 7.248], ["M9", 89.662, 77.648], ["M9", 89.662, 80.048], ["M9", 89.662, 82.448], ["M9", 89.662, 84.848], ["M9", 89.662, 87.248], ["M9", 89.662, 89.648], ["M9", 89.662, 9.648], ["M9", 9.662, 157.648], ["M9", 9.662, 160.048], ["M9", 9.662, 162.448], ["M9", 9.662, 164.848], ["M9", 9.662, 167.248], ["M9", 9.662, 169.648], ["M9", 9.662, 2.448], ["M9", 9.662, 237.648], ["M9", 9.662, 240.048], ["M9", 9.662, 242.448], ["M9", 9.662, 244.848], ["M9", 9.662, 247.248], ["M9", 9.662, 249.648], ["M9", 9.662, 4.848], ["M9", 9.662, 7.248], ["M9", 9.662, 77.648], ["M9", 9.662, 80.048], ["M9", 9.662, 82.448], ["M9", 9.662, 84.848], ["M9", 9.662, 87.248], ["M9", 9.662, 89.648], ["M9", 9.662, 9.648]]
sources.VSS = [["M9", 117.662, 157.648], ["M9", 117.662, 160.048], ["M9", 117.662, 162.448], ["M9", 117.662, 164.848], ["M9", 117.662, 167.248], ["M9", 117.662, 169.648], ["M9", 117.662, 2.448], ["M9", 117.662, 237.648], ["M9", 117.662, 240.048], ["M9", 117.662, 242.448], ["M9", 117.662, 244.848], ["M9", 117.662, 247.248], ["M9", 117.662, 249.648], ["M9", 117.662, 4.848], ["M9", 117.662, 7.248], ["M9", 117.662, 77.648], ["M9", 117.662, 80.048], ["M9", 117.662, 82.448], ["M9", 117.662, 84.848], ["M9", 117.662, 87.248], ["M9", 117.662, 89.648], ["M9", 117.662, 9.648], ["M9", 125.662, 157.648], ["M9", 125.662, 160.048], ["M9", 125.662, 162.448], ["M9", 125.662, 164.848], ["M9", 125.662, 167.248], ["M9", 125.662, 169.648], ["M9", 125.662, 2.448], ["M9", 125.662, 237.648], ["M9", 125.662, 240.048], ["M9", 125.662, 242.448], ["M9", 125.662, 244.848], ["M9", 125.662, 247.248], ["M9", 125.662, 249.648], ["M9", 125.662, 4.848], ["M9", 125.662, 7.248], ["M9", 125.662, 77.648], ["M9", 125.662, 80.048], ["M9", 125.662, 82.448], ["M9", 125.662, 84.848], ["M9", 125.662, 87.248], ["M9", 125.662, 89.648], ["M9", 125.662, 9.648], ["M9", 157.662, 117.648], ["M9", 157.662, 120.048], ["M9", 157.662, 122.448], ["M9", 157.662, 124.848], ["M9", 157.662, 127.248], ["M9", 157.662, 129.648], ["M9", 157.662, 37.648], ["M9", 157.662, 40.048], ["M9", 157.662, 42.448], ["M9", 157.662, 44.848], ["M9", 157.662, 47.248], ["M9", 157.662, 49.648], ["M9", 165.662, 117.648], ["M9", 165.662, 120.048], ["M9", 165.662, 122.448], ["M9", 165.662, 124.848], ["M9", 165.662, 127.248], ["M9", 165.662, 129.648], ["M9", 165.662, 37.648], ["M9", 165.662, 40.048], ["M9", 165.662, 42.448], ["M9", 165.662, 44.848], ["M9", 165.662, 47.248], ["M9", 165.662, 49.648], ["M9", 37.662, 157.648], ["M9", 37.662, 160.048], ["M9", 37.662, 162.448], ["M9", 37.662, 164.848], ["M9", 37.662, 167.248], ["M9", 37.662, 169.648], ["M9", 37.662, 2.448], ["M9", 37.662, 237.648], ["M9", 37.662, 240.048], ["M9", 37.662, 242.448], ["M9", 37.662, 244.848], ["M9", 37.662, 247.248], ["M9", 37.662, 249.648], ["M9", 37.662, 4.848], ["M9", 37.662, 7.248], ["M9", 37.662, 77.648], ["M9", 37.662, 80.048], ["M9", 37.662, 82.448], ["M9", 37.662, 84.848], ["M9", 37.662, 87.248], ["M9", 37.662, 89.648], ["M9", 37.662, 9.648], ["M9", 45.662, 157.648], ["M9", 45.662, 160.048], ["M9", 45.662, 162.448], ["M9", 45.662, 164.848], ["M9", 45.662, 167.248], ["M9", 45.662, 169.648], ["M9", 45.662, 2.448], ["M9", 45.662, 237.648], ["M9", 45.662, 240.048], ["M9", 45.662, 242.448], ["M9", 45.662, 244.848], ["M9", 45.662, 247.248], ["M9", 45.662, 249.648], ["M9", 45.662, 4.848], ["M9", 45.662, 7.248], ["M9", 45.662, 77.648], ["M9", 45.662, 80.048], ["M9", 45.662, 82.448], ["M9", 45.662, 84.848], ["M9", 45.662, 87.248], ["M9", 45.662, 89.648], ["M9", 45.662, 9.648], ["M9", 5.662, 117.648], ["M9", 5.662, 120.048], ["M9", 5.662, 122.448], ["M9", 5.662, 124.848], ["M9", 5.662, 127.248], ["M9", 5.662, 129.648], ["M9", 5.662, 197.648], ["M9", 5.662, 200.048], ["M9", 5.662, 202.448], ["M9", 5.662, 204.848], ["M9", 5.662, 207.248], ["M9", 5.662, 209.648], ["M9", 5.662, 37.648], ["M9", 5.662, 40.048], ["M9", 5.662, 42.448], ["M9", 5.662, 44.848], ["M9", 5.662, 47.248], ["M9", 5.662, 49.648], ["M9", 77.662, 117.648], ["M9", 77.662, 120.048], ["M9", 77.662, 122.448], ["M9", 77.662, 124.848], ["M9", 77.662, 127.248], ["M9", 77.662, 129.648], ["M9", 77.662, 197.648], ["M9", 77.662, 200.048], ["M9", 77.662, 202.448], ["M9", 77.662, 204.848], ["M9", 77.662, 207.248], ["M9", 77.662, 209.648], ["M9", 77.662, 37.648], ["M9", 77.662, 40.048], ["M9", 77.662, 42.448], ["M9", 77.662, 44.848], ["M9", 77.662, 47.248], ["M9", 77.662, 49.648], ["M9", 85.662, 117.648], ["M9", 85.662, 120.048], ["M9", 85.662, 122.448], ["M9", 85.662, 124.848], ["M9", 85.662, 127.248], ["M9", 85.662, 129.648], ["M9", 85.662, 197.648], ["M9", 85.662, 200.048], ["M9", 85.662, 202.448], ["M9", 85.662, 204.848], ["M9", 85.662, 207.248], ["M9", 85.662, 209.648], ["M9", 85.662, 37.648], ["M9", 85.662, 40.048], ["M9", 85.662, 42.448], ["M9", 85.662, 44.848], ["M9", 85.662, 47.248], ["M9", 85.662, 49.648]]
sources.VDDA = [["M9", 157.162, 244.448], ["M9", 159.762, 244.448], ["M9", 162.362, 244.448], ["M9", 164.962, 244.448], ["M9", 167.562, 244.448], ["M9", 170.162, 244.448]]
sources.VSSA = [["M9", 157.162, 204.448], ["M9", 159.762, 204.448], ["M9", 162.362, 204.448], ["M9", 164.962, 204.448], ["M9", 167.562, 204.448], ["M9", 170.162, 204.448]]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_core.crossing_reset_q"]
to = ["u_crossing_ring.u_reset_sync.meta_q"]
reason = "the crossing reset enters the ring domain through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_ring.seen_q"]
to = ["u_crossing_core.u_seen_sync.meta_q"]
reason = "the ring's answer to the crossing reset enters the core domain through two flops"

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

# faults
# The patch is applied inside the sources folder of the build under test (-D build), so that it reaches
# the copy that the bench reads in any build folder. The leading ./ keeps an absolute build folder from
# patching the real sources: it is not found in the project's copy, and the fault fails to plant.
[[fault]]
name = "crossing_release_1_0_ct8"
build = "patch -p1 -s --batch --forward -d ./$build/ct8/src < tests/faults/crossing_release_1_0_ct8.patch"
fails = "bench"
