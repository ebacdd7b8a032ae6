{
  "top": "pune_hre",
  "files": [
    "rtl/hre_clock_gate.v",
    "rtl/hre_sync.v",
    "rtl/hre_reset_sync.v",
    "rtl/hre_acq_input.v",
    "rtl/hre_cdc_fifo.v",
    "rtl/hre_write_packer.v",
    "rtl/hre_index_port.v",
    "rtl/hre_index_ram.v",
    "rtl/hre_bank_ram.v",
    "rtl/hre_scheduler.v",
    "rtl/hre_return_stage.v",
    "rtl/hre_return_path.v",
    "rtl/hre_replay.v",
    "rtl/hre_coef_rom.v",
    "rtl/hre_resampler.v",
    "rtl/hre_resample_control.v",
    "rtl/hre_raster.v",
    "rtl/hre_column_path.v",
    "rtl/hre_revision.v",
    "rtl/hre_regfile.v",
    "rtl/hre_stream_config.v",
    "rtl/hre_record_config.v",
    "rtl/pune_hre.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "acq_clk",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    },
    {
      "port": "axi_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "acq_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pune_hre_tb",
    "files": [
      "tb/pune_hre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=records",
      "+test=overwrite",
      "+test=resets",
      "+test=entries",
      "+test=axi",
      "+test=case +case=basic",
      "+test=case +case=decimate",
      "+test=case +case=index",
      "+test=case +case=segments",
      "+test=case +case=zoom_in",
      "+test=races"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hre_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pune_hre.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
