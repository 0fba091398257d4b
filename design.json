{
  "top": "rufiji_dpa",
  "files": [
    "rtl/dpa_pkg.sv",
    "rtl/dpa_accumulator.sv",
    "rtl/dpa_aligner.sv",
    "rtl/dpa_block_buffer.sv",
    "rtl/dpa_booth_encoder.sv",
    "rtl/dpa_clock_gate.sv",
    "rtl/dpa_compressor_tree.sv",
    "rtl/dpa_error_log.sv",
    "rtl/dpa_fp32_convert.sv",
    "rtl/dpa_input_stage.sv",
    "rtl/dpa_lane.sv",
    "rtl/dpa_notch.sv",
    "rtl/dpa_partial_products.sv",
    "rtl/dpa_prefix_adder.sv",
    "rtl/dpa_quant_element.sv",
    "rtl/dpa_quantizer.sv",
    "rtl/dpa_readout.sv",
    "rtl/dpa_reg_file.sv",
    "rtl/dpa_reg_front.sv",
    "rtl/dpa_replay_buffer.sv",
    "rtl/dpa_reset_sync.sv",
    "rtl/dpa_residue3.sv",
    "rtl/dpa_residue7.sv",
    "rtl/dpa_result_fifo.sv",
    "rtl/dpa_sequencer.sv",
    "rtl/dpa_spine.sv",
    "rtl/dpa_sync.sv",
    "rtl/dpa_tile.sv",
    "rtl/dpa_tile_control.sv",
    "rtl/dpa_weight_buffer.sv",
    "rtl/rufiji_dpa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "rufiji_dpa_tb",
    "files": [
      "tb/dpa_reference_pkg.sv",
      "tb/rufiji_dpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=arith",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=replay",
      "+test=fatal",
      "+test=rearm",
      "+test=fatal_reset",
      "+test=jobs",
      "+test=reset",
      "+test=saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpa_ref.py",
  "macros": [
    "dpa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rufiji_dpa/config.mk",
    "sdc": [
      "constraints/rufiji_dpa.func.sdc",
      "constraints/rufiji_dpa.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": 192
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AI accelerator reliability thesis",
      "GPU reliability research chapter"
    ]
  }
}
