{
  "top": "pmc_xlate",
  "files": [
    "rtl/pmc_pkg.sv",
    "rtl/pmc_clock_gate.sv",
    "rtl/pmc_sync.sv",
    "rtl/pmc_reset_sync.sv",
    "rtl/pmc_sram_256x64.sv",
    "rtl/pmc_xlate_queue.sv",
    "rtl/pmc_xlate_reads.sv",
    "rtl/pmc_xlate_cursors.sv",
    "rtl/pmc_xlate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pmc_tb",
    "files": [
      "rtl/pmc_sram_256x128.sv",
      "rtl/pmc_sram_64x28.sv",
      "rtl/pmc_bank_register.sv",
      "rtl/pmc_bank.sv",
      "rtl/pmc_top_fifo.sv",
      "rtl/pmc_top_port.sv",
      "rtl/pmc_top_arbiter.sv",
      "rtl/pmc_top_issue.sv",
      "rtl/pmc_top_write_crossbar.sv",
      "rtl/pmc_top_read_crossbar.sv",
      "rtl/pmc_top_miss_arbiter.sv",
      "rtl/pmc_top_apb_bridge.sv",
      "rtl/pmc_top_registers.sv",
      "rtl/pmc_top.sv",
      "tb/pmc_ref.sv",
      "tb/pmc_tb_axi.sv",
      "tb/pmc_tb_apb.sv",
      "tb/pmc_tb_cluster.sv",
      "tb/pmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses +seed=1",
      "+test=writes +seed=2",
      "+test=backpressure +seed=3",
      "+test=errors",
      "+test=invalidate",
      "+test=fabric_reset",
      "+test=apb_reset",
      "+test=random +seed=4",
      "+test=random +seed=5"
    ],
    "instance": "dut.u_xlate",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/pmc_ref.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pmc_xlate.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
