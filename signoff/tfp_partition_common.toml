design = "designs/tfp_partition.json"

[files]
synth = "build/partition/results/1_2_yosys.v"
odb = "build/partition/results/6_final.odb"
gds = "build/partition/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/partition/capture.sdc"]

# Every port is registered inside the partition and again at the top. The spine takes 60% of the period
# between its ends and the farthest column, and 45% from its centre, where management, reset and test come
# from (the derivation is in the port constraints). The reset runs through to the handshake outputs as
# well, so it is allowed 25%. The scan modes keep the same shares.
[[timing.port]]
name = "rst_n"
input_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["mgmt_*", "test_mode", "scan_*"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The memories' timing is the kit's view. Their power is the specification's fixed figure alone, which
# [power] adds to each instance, so the view that sign-off reads is a copy without its own internal power
# and leakage (make macro-libs).
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
lib = { typical = "build/macro_libs/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
lib = { typical = "build/macro_libs/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib = { typical = "build/macro_libs/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after synthesis and are stitched into chains after placement"
