include = "signoff/tracking_partition.limits.toml"
design = "designs/tracking_partition.json"

[files]
synth = "build/partition/synth.v"
odb = "build/partition/final.odb"
gds = "build/partition/final.gds"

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
sdc = ["constraints/tracking_partition.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tracking_partition.scan_shift.sdc"]

# Boundary budgets (doc/plan.rst): inside the partition a spine-side input
# gets 640 ps, a spine-side output 400 ps and an outer-side pin 560 ps, so
# launch, channel and capture fit one period less the setup uncertainty.
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.572]
output_ns = [0.0, 0.812]

[[timing.port]]
name = "o_*"
modes = ["func"]
input_ns = [0.0, 0.652]
output_ns = [0.0, 0.652]

# Straps are tied at the top and scan ports are static in functional mode,
# so they keep an even split.
[[timing.port]]
name = "strap_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after synthesis; functional mode holds scan_en low"

# One lockup latch closes each chain ahead of scan_out, so that the next
# element, in the neighbour or the top, captures half a cycle after it.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chain ends (DLLx1, transparent while clk is low), stitched with the scan chains"

# Synthesized cells at most the specification's ceiling (the size check
# alone lets 1.5 times it pass)
[[goal]]
figure = "synth_cells"
max = 52000

# Partition bench of the residual forward path, which the top leaves partly open
[[extra_bench]]
top = "partition_ports_tb"
files = ["tests/extra/partition_ports_tb.sv"]
plusargs = ["+test=residual_forward"]
