{
  "top": "osudm_part",
  "files": [
    "rtl/common/ram_256x32.sv",
    "rtl/common/ram_256x34.sv",
    "rtl/common/ram_256x64.sv",
    "rtl/part/rx_register.sv",
    "rtl/part/compactor.sv",
    "rtl/part/aligner.sv",
    "rtl/part/delineator.sv",
    "rtl/part/realigner.sv",
    "rtl/part/tx_register.sv",
    "rtl/part/lookup.sv",
    "rtl/part/sequence_check.sv",
    "rtl/part/counters.sv",
    "rtl/part/table_clear.sv",
    "rtl/part/host_port_ctrl.sv",
    "rtl/part/host_port_core.sv",
    "rtl/part/osudm_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_ctrl",
      "period_ns": 1.7776,
      "target_ns": 1.7776
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "osudm_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/synchronizer.sv",
      "rtl/top/reset_synchronizer.sv",
      "rtl/top/clock_divider.sv",
      "rtl/top/spine_stage.sv",
      "rtl/top/top_registers.sv",
      "rtl/top/axi_slave.sv",
      "rtl/top/osudm_top.sv",
      "tb/osudm_bench_pkg.sv",
      "tb/osudm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hunt",
      "+test=latency",
      "+test=errors",
      "+test=host",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both",
      "+test=idle",
      "+test=counter_wrap"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "model/osudm_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/osudm_part/config.mk",
    "sdc": [
      "constraints/osudm_part/func.sdc",
      "constraints/osudm_part/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}