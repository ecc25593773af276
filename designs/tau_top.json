{
  "top": "tau_top",
  "files": [
    "rtl/common/tau_pkg.sv",
    "rtl/common/tau_sram.sv",
    "rtl/common/tau_clock_gate.sv",
    "rtl/common/tau_sync.sv",
    "rtl/slice/tau_transform.sv",
    "rtl/slice/tau_xb_port.sv",
    "rtl/slice/tau_lane_in.sv",
    "rtl/slice/tau_lane_out.sv",
    "rtl/slice/tau_radix.sv",
    "rtl/slice/tau_merge.sv",
    "rtl/slice/tau_run_buffers.sv",
    "rtl/slice/tau_mbist_engine.sv",
    "rtl/slice/tau_slice_cfg.sv",
    "rtl/slice/tau_slice_ctrl.sv",
    "rtl/slice/tau_slice.sv",
    "rtl/top/tau_reset_sync.sv",
    "rtl/top/tau_clock_mux.sv",
    "rtl/top/tau_skid.sv",
    "rtl/top/tau_cur_port.sv",
    "rtl/top/tau_lane_fifo.sv",
    "rtl/top/tau_map_port.sv",
    "rtl/top/tau_lane_pipe.sv",
    "rtl/top/tau_xb_ingress.sv",
    "rtl/top/tau_xb_dest.sv",
    "rtl/top/tau_xbar.sv",
    "rtl/top/tau_axil_slave.sv",
    "rtl/top/tau_regs.sv",
    "rtl/top/tau_frame_ctrl.sv",
    "rtl/top/tau_mbist_ctrl.sv",
    "rtl/top/tau_tap.sv",
    "rtl/top/tau_slice_link.sv",
    "rtl/top/tau_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_bus",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bus_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "test_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tau_top_tb",
    "files": [
      "tb/tau_bench_pkg.sv",
      "tb/tau_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=bist",
      "+test=bist_fault +sram_fault",
      "+test=resets",
      "+test=aging",
      "+test=combine",
      "+test=config",
      "+test=unbalanced",
      "+test=identity",
      "+test=overflow",
      "+test=arbiter"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tau_model.py",
  "macros": [
    "fakeram_256x64",
    "tau_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tau_top/config.mk",
    "sdc": [
      "constraints/tau_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
