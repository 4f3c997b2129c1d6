{
  "top": "tfp_partition",
  "files": [
    "rtl/common/tfp_clock_gate.sv",
    "rtl/common/tfp_sram_64x256.sv",
    "rtl/common/tfp_sram_256x128.sv",
    "rtl/common/tfp_regfile_128x64.sv",
    "rtl/partition/tfp_meter_bucket.sv",
    "rtl/partition/tfp_meter_update.sv",
    "rtl/partition/tfp_partition.sv",
    "rtl/partition/tfp_recovery_delta.sv",
    "rtl/partition/tfp_recovery_update.sv",
    "rtl/partition/tfp_thread_contexts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tfp_tb",
    "files": [
      "rtl/common/tfp_clock_mux.sv",
      "rtl/common/tfp_delay_line.sv",
      "rtl/common/tfp_reset_synchronizer.sv",
      "rtl/common/tfp_synchronizer.sv",
      "rtl/cluster/tfp_apb_target.sv",
      "rtl/cluster/tfp_clock_control.sv",
      "rtl/cluster/tfp_cluster.sv",
      "rtl/cluster/tfp_dispatch.sv",
      "rtl/cluster/tfp_gated_register.sv",
      "rtl/cluster/tfp_ingress.sv",
      "rtl/cluster/tfp_management.sv",
      "rtl/cluster/tfp_reorder.sv",
      "rtl/cluster/tfp_stream_hash.sv",
      "tb/tfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_stream +pclk_ns=3.3",
      "+test=recovery +pclk_ns=3.3",
      "+test=time +pclk_ns=3.3",
      "+test=meter +pclk_ns=3.3",
      "+test=table +pclk_ns=2.7",
      "+test=management",
      "+test=resets",
      "+test=shift",
      "+test=status",
      "+test=saturation +pclk_ns=2.7"
    ],
    "instance": "dut.u_partition_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/tfp_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "constraints/partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}