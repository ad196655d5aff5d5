{
  "top": "mre_slice",
  "files": [
    "build/power/src/rtl/mre_pkg.sv",
    "build/power/src/rtl/mre_secded_enc.sv",
    "build/power/src/rtl/mre_secded_dec.sv",
    "build/power/src/rtl/mre_clock_gate.sv",
    "build/power/src/rtl/mre_sram_1r1w_128x64.sv",
    "build/power/src/rtl/mre_port.sv",
    "build/power/src/rtl/mre_slice_retire.sv",
    "build/power/src/rtl/mre_slice_in.sv",
    "build/power/src/rtl/mre_slice_regs.sv",
    "build/power/src/rtl/mre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mre_tb",
    "files": [
      "build/power/src/rtl/mre_count_bank.sv",
      "build/power/src/rtl/mre_top_retire.sv",
      "build/power/src/rtl/mre_group_table.sv",
      "build/power/src/rtl/mre_ingress.sv",
      "build/power/src/rtl/mre_issue.sv",
      "build/power/src/rtl/mre_reg_port.sv",
      "build/power/src/rtl/mre_reset_sync.sv",
      "build/power/src/rtl/mre_sram_1rw_256x128.sv",
      "build/power/src/rtl/mre_sync.sv",
      "build/power/src/rtl/mre_top.sv",
      "build/power/src/rtl/macros/fakeram_256x128.sv",
      "build/power/src/model/mre_ref_pkg.sv",
      "build/power/src/tb/mre_tb_pkg.sv",
      "build/power/src/tb/mre_tb_partners.sv",
      "build/power/src/tb/mre_tb_buffer_manager.sv",
      "build/power/src/tb/mre_tb_reg_master.sv",
      "build/power/src/tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=retry",
      "+test=ecc",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=limits",
      "+test=port_down",
      "+test=port_up",
      "+test=port_down_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mre_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_slice/setup.tcl",
    "sdc": [
      "constraints/mre_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_writes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}