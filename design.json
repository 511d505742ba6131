{
  "top": "steerage_me",
  "files": [
    "rtl/me_bilinear.v",
    "rtl/me_candidate_engine.v",
    "rtl/me_clock_gate.v",
    "rtl/me_code_length.v",
    "rtl/me_control_regs.v",
    "rtl/me_cur_buffer.v",
    "rtl/me_decision.v",
    "rtl/me_half_filter.v",
    "rtl/me_median3.v",
    "rtl/me_median3_component.v",
    "rtl/me_min9.v",
    "rtl/me_pass_control.v",
    "rtl/me_port_in.v",
    "rtl/me_port_out.v",
    "rtl/me_pred_readout.v",
    "rtl/me_quarter_stage.v",
    "rtl/me_reset_sync.v",
    "rtl/me_row_select.v",
    "rtl/me_sad_row.v",
    "rtl/me_search_engine.v",
    "rtl/me_sequencer.v",
    "rtl/me_shadow_regs.v",
    "rtl/me_sram_128x64.v",
    "rtl/me_sram_256x64.v",
    "rtl/me_stream_align.v",
    "rtl/me_tile_store.v",
    "rtl/me_vector_queue.v",
    "rtl/me_vertical_select.v",
    "rtl/me_warp_fetch.v",
    "rtl/me_warp_position.v",
    "rtl/me_warp_unit.v",
    "rtl/me_window_store.v",
    "rtl/steerage_me.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "spec": "doc/plan.rst",
  "model": "model/me_model.py",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/steerage_me_func.sdc"
    ]
  },
  "bench": {
    "top": "steerage_me_tb",
    "files": [
      "tb/steerage_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=modes",
      "+test=edges",
      "+test=sets",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=late_streams",
      "+test=serial_ports",
      "+test=window_rate"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
