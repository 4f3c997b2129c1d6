include = ["signoff/tfp_partition.limits.toml", "signoff/tfp_partition_common.toml"]

# functional power: the testbench's workload, with each memory at the specification's figure
[power]
mode = "func"
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 2.5
