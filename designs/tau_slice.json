{
  "top": "tau_slice",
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
    "rtl/slice/tau_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tau_slice_tb",
    "files": [
      "tb/slice/tau_slice_ref_pkg.sv",
      "tb/slice/tau_slice_tb.sv"
    ],
    "inc": [
      "tb/slice"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=reset",
      "+test=frames",
      "+test=stalls",
      "+test=aging",
      "+test=overflow",
      "+test=edges",
      "+test=bist",
      "+test=bist_fault +sram_fault"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tau_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tau_slice/config.mk",
    "sdc": [
      "constraints/tau_slice/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
