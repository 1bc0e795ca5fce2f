{
  "top": "udine_ulgb",
  "files": [
    "rtl/ulgb_pkg.sv",
    "rtl/udine_ulgb.sv",
    "rtl/ulgb_bank_ram.sv",
    "rtl/ulgb_bank_xbar.sv",
    "rtl/ulgb_cfg_link.sv",
    "rtl/ulgb_clock_gate.sv",
    "rtl/ulgb_desc_engine.sv",
    "rtl/ulgb_desc_loader.sv",
    "rtl/ulgb_desc_ram.sv",
    "rtl/ulgb_drain.sv",
    "rtl/ulgb_in_fifo.sv",
    "rtl/ulgb_map_port.sv",
    "rtl/ulgb_prb_map.sv",
    "rtl/ulgb_pucch_mapper.sv",
    "rtl/ulgb_pusch_mapper.sv",
    "rtl/ulgb_ref_share.sv",
    "rtl/ulgb_reset_sync.sv",
    "rtl/ulgb_ring_node.sv",
    "rtl/ulgb_srs_mapper.sv",
    "rtl/ulgb_stream_frame.sv",
    "rtl/ulgb_symbol_ctrl.sv",
    "rtl/ulgb_sync.sv",
    "rtl/ulgb_word_mapper.sv",
    "rtl/ulgb_write_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "udine_ulgb_tb",
    "files": [
      "tb/ulgb_tb_source.sv",
      "tb/ulgb_tb_ring_agent.sv",
      "tb/udine_ulgb_tb.sv",
      "tb/ulgb_tb_desc_window.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dmrs_ptrs_one",
      "+test=dmrs_ptrs_two",
      "+test=hopping",
      "+test=mixed",
      "+test=short_source",
      "+test=config_split",
      "+test=late_table",
      "+test=backpressure +seed=1",
      "+test=ring_reset",
    "+test=reset_repeat",
    "+test=resync +case=ref_seven_later"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ulgb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/udine_ulgb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}