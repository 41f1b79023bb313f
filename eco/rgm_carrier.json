{
  "top": "rgm_carrier",
  "files": [
    "build/eco/src/rtl/rgm_sync.sv",
    "build/eco/src/rtl/rgm_clock_gate.sv",
    "build/eco/src/rtl/rgm_bank_ram.sv",
    "build/eco/src/rtl/rgm_weight_ram.sv",
    "build/eco/src/rtl/rgm_write_front.sv",
    "build/eco/src/rtl/rgm_read_control.sv",
    "build/eco/src/rtl/rgm_grid_banks.sv",
    "build/eco/src/rtl/rgm_corner_turn.sv",
    "build/eco/src/rtl/rgm_weight_store.sv",
    "build/eco/src/rtl/rgm_mix_lane.sv",
    "build/eco/src/rtl/rgm_out_format.sv",
    "build/eco/src/rtl/rgm_carrier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "llobregat_rgm_tb",
    "files": [
      "build/eco/src/rtl/rgm_reset_sync.sv",
      "build/eco/src/rtl/rgm_station.sv",
      "build/eco/src/rtl/rgm_apb_regs.sv",
      "build/eco/src/rtl/rgm_config_core.sv",
      "build/eco/src/rtl/rgm_input_dist.sv",
      "build/eco/src/rtl/rgm_weight_dist.sv",
      "build/eco/src/rtl/rgm_merger.sv",
      "build/eco/src/rtl/llobregat_rgm.sv",
      "build/eco/src/tb/llobregat_rgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/*"
    ],
    "seconds": 40,
    "instance": "dut.u_carrier0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=apb",
      "+test=core_reset +seed=2",
      "+test=apb_reset +seed=3",
      "+test=framing",
      "+test=carriers",
      "+test=slot_switch",
      "+test=nprb_sweep +cases=build/eco/src/tests/cases",
      "+test=latency",
      "+test=ties"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/rgm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rgm_carrier.mk",
    "sdc": [
      "constraints/rgm_carrier.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_subcarrier",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ASTRON ddr_stream reorder transpose",
      "ASTRON common_ram_pkg"
    ]
  }
}
