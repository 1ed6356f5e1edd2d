{
  "top": "osudm_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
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
    "rtl/part/osudm_part.sv",
    "rtl/top/reset_synchronizer.sv",
    "rtl/top/clock_divider.sv",
    "rtl/top/spine_stage.sv",
    "rtl/top/top_registers.sv",
    "rtl/top/axi_slave.sv",
    "rtl/top/osudm_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.8888, "target_ns": 0.8888}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ctrl_n", "active": "low", "sync": false}],
  "bench": {
    "top": "osudm_tb",
    "files": ["tb/osudm_bench_pkg.sv", "tb/osudm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=hunt", "+test=latency", "+test=errors", "+test=host",
                 "+test=reset_core", "+test=reset_ctrl", "+test=reset_both", "+test=idle", "+test=counter_wrap"]
  },
  "spec": "doc/interface.rst",
  "model": "model/osudm_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_256x34", "fakeram_256x64", "osudm_part"],
  "platform": "asap7",
  "flow": {"config": "flow/osudm_top/config.mk", "sdc": ["constraints/osudm_top/func.sdc", "constraints/osudm_top/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
