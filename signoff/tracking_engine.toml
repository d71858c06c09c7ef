include = ["signoff/tracking_engine.limits.toml", "signoff/tracking_engine.bumps.toml"]
design = "designs/tracking_engine.json"
related_clocks = [["clk", "clk_axi"]]

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[macro]]
name = "tracking_partition"
lef = "build/partition/views/tracking_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "build/partition/views/tracking_partition_ss.lib", typical = "build/partition/views/tracking_partition_tt.lib", fast = "build/partition/views/tracking_partition_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tracking_engine.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tracking_engine.scan_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the port, each through a two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after synthesis; functional mode holds scan_en and test_mode low"

# Scan data ports in functional mode: they are static there, and get a fifth
# of the period so that they still reach the partitions' first flops in time.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# The bump feed points are generated from the grid by make bumps-top
[[rebuilt]]
built = "build/top/bumps.toml"
committed = "signoff/tracking_engine.bumps.toml"

# Lockup latches: one at each chain end ahead of scan_out, and one wherever a
# chain passes from clk to clk_axi, so the next element captures half a cycle later.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains (DLLx1, transparent while their clock is low), stitched after global placement"

# In shift mode test_mode bypasses the reset synchronizers, so the raw resets
# reach their registers directly. Both are held inactive while the chains shift.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers; both resets are held inactive during shift"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

# A second bench of the top for the record path's lost flag, the replay
# start time above 2^16 and the merge's round-robin order, which the main
# bench's runs do not reach
[[extra_bench]]
top = "record_flags_tb"
files = ["tests/extra/record_flags_tb.sv"]
plusargs = ["+test=lost_flag", "+test=start_time", "+test=merge_order"]
