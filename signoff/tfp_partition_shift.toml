include = "signoff/tfp_partition.toml"

# shift power: the testbench's shift workload with the macros at their shift figure
[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeram7_64x256 = 0.2
macro_mw.fakeram_256x128 = 0.2
macro_mw.fakeregfile_128x64 = 0.2
