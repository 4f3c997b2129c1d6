include = ["signoff/tfp_cluster.limits.toml", "signoff/tfp_cluster_bumps.toml"]
design = "design.json"

# The routed partition's views; CI, which places but does not route the partition, gives
# -D partition_views=build/cluster/views, the views of the placed partition.
[vars]
partition_views = "build/partition/views"

[[mode]]
name = "func"
sdc = ["constraints/cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cluster/capture.sdc"]

# the hardened partition, as the top reads it; it draws the power of its own run on the functional workload
[[macro]]
name = "tfp_partition"
lef = "$partition_views/tfp_partition.lef"
gds = "build/partition/results/6_final.gds"
lib = { slow = "$partition_views/tfp_partition_slow.lib", typical = "$partition_views/tfp_partition_typ.lib", fast = "$partition_views/tfp_partition_fast.lib" }
report = "build/signoff/tfp_partition/report.json"

# structure
[[allow]]
what = "latch"
names = ["u_clock_control.g_capture*u_latch", "u_clock_control.g_shift*u_latch"]
reason = "the capture and shift clock gates of the clock control are built as a low-transparent latch and an AND gate, so that no test enable can open them at the change of scan_enable that they hide"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "time_base[0]", "time_base[1]", "time_base[2]", "time_base[3]",
         "time_base[4]", "time_base[5]", "time_base[6]", "time_base[7]", "time_base[8]", "time_base[9]",
         "time_base[37]", "time_base[38]", "time_base[39]", "time_base[40]", "time_base[41]",
         "time_base[42]", "time_base[43]", "time_base[44]", "time_base[45]", "time_base[46]",
         "time_base[47]", "time_base[48]", "time_base[49]", "time_base[50]", "time_base[51]",
         "time_base[52]", "time_base[53]", "time_base[54]", "time_base[55]", "time_base[56]",
         "time_base[57]", "time_base[58]", "time_base[59]", "time_base[60]", "time_base[61]",
         "time_base[62]", "time_base[63]"]
reason = "every APB access is one 32-bit word, so paddr[1:0] are not decoded; the time stamps count in steps of 1,024 ns and are at most 27 bits wide, so only time_base[36:10] is read (Chaiya-TFP interface, section Cluster ports)"

# memories inside the partition
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# management handshake between the APB and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_target/request$*", "u_management/acknowledge$*"]
reason = "the request and acknowledge flags each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_target/request_address*", "u_apb_target/request_data*", "u_apb_target/request_write*",
        "u_apb_target/request_tag*", "u_management/response_data*", "u_management/response_error*",
        "u_management/acknowledge_tag*"]
reason = "held while the request or acknowledge flag is high, and read only after that flag's synchronizer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous and each is released through a reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in the test modes both resets bypass their synchronizers and every register runs on scan_clk"

# The partitions are black boxes to the crossing search, which cannot see that in func their scan inputs
# reach only SI pins, held unselected by scan_enable at 0.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_partition_*.scan_in"]
modes = ["func"]
reason = "in func each partition's scan_in reaches only SI pins, which scan_enable at 0 leaves unselected; shift and capture time these ports against their group's clock"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after synthesis and the chains are stitched after placement; the RTL ties scan_out low"

[power]
mode = "func"

[files]
synth = "build/cluster/results/1_2_yosys.v"
odb = "build/cluster/results/6_final.odb"
gds = "build/cluster/results/6_final.gds"

# the bump sources are written from the grid by the flow
[[rebuilt]]
committed = "signoff/tfp_cluster_bumps.toml"
built = "build/cluster/reports/ir/tfp_cluster_bumps.toml"
