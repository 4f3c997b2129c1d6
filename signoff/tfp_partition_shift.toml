include = ["signoff/tfp_partition.limits.toml", "signoff/tfp_partition_common.toml"]

# shift power: the testbench's shift workload with the macros at their shift figure
[power]
mode = "shift"
# In the test modes every register runs on scan_clk, so the run's own core clock also runs at the 4 ns of
# the shift mode, and power is taken over the shift phase that the run reports.
workload = "test=shift +period_ns=4.0"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeram7_64x256 = 0.2
macro_mw.fakeram_256x128 = 0.2
macro_mw.fakeregfile_128x64 = 0.2
