{
  "top": "epie_engine",
  "files": [
    "rtl/epie_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/cmul_q15.sv",
    "rtl/cordic_lane.sv",
    "rtl/cordic_rotate_step.sv",
    "rtl/cordic_vector_step.sv",
    "rtl/epie_engine.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_twiddle.sv",
    "rtl/hub_delay.sv",
    "rtl/hub_fifo.sv",
    "rtl/hub_inlet.sv",
    "rtl/hub_probe_scale.sv",
    "rtl/hub_walker.sv",
    "rtl/mod_replace.sv",
    "rtl/obj_tile.sv",
    "rtl/pos_sched.sv",
    "rtl/probe_store.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/rotate_down.sv",
    "rtl/rotate_up.sv",
    "rtl/spectral.sv",
    "rtl/spectral_amp_store.sv",
    "rtl/spectral_block_mask.sv",
    "rtl/spectral_difference.sv",
    "rtl/spectral_frame_buffer.sv",
    "rtl/spectral_frame_buffers.sv",
    "rtl/spectral_pass_seq.sv",
    "rtl/spectral_pass_stream.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_bank.sv",
    "rtl/tile_lane.sv",
    "rtl/tile_read.sv",
    "rtl/xfer_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "epie_tb",
    "files": [
      "tb/epie_tb_monitor.sv",
      "tb/epie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overlap_chain",
      "+test=batch_sweep",
      "+test=out_of_range",
      "+test=misframed",
      "+test=load_readback",
      "+test=reset_reg_odd",
      "+test=reset_reg_open",
      "+test=reset_core",
      "+test=reset_load",
      "+test=drop_late_frame",
      "+test=requests"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/epie_model.py",
  "macros": [
    "fakeram_256x128",
    "obj_tile",
    "spectral"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/epie_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
