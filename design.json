{
  "top": "fsa_chip",
  "files": [
    "rtl/fsa_pkg.sv",
    "rtl/fsa_target_pkg.sv",
    "rtl/fsa_async_fifo.sv",
    "rtl/fsa_bank_port.sv",
    "rtl/fsa_bist_collar.sv",
    "rtl/fsa_channel.sv",
    "rtl/fsa_channel_mover.sv",
    "rtl/fsa_channel_sequencer.sv",
    "rtl/fsa_chip.sv",
    "rtl/fsa_clock_gate.sv",
    "rtl/fsa_cmd_queue.sv",
    "rtl/fsa_core.sv",
    "rtl/fsa_crossbar.sv",
    "rtl/fsa_mbist.sv",
    "rtl/fsa_reset_sync.sv",
    "rtl/fsa_scheduler.sv",
    "rtl/fsa_spi_regs.sv",
    "rtl/fsa_sram_256x32.sv",
    "rtl/fsa_sram_256x48.sv",
    "rtl/fsa_sram_512x64.sv",
    "rtl/fsa_sync.sv",
    "rtl/fsa_target.sv",
    "rtl/fsa_target_buffers.sv",
    "rtl/fsa_target_data.sv",
    "rtl/fsa_target_decode.sv",
    "rtl/fsa_target_lun.sv",
    "rtl/fsa_target_rom.sv",
    "rtl/fsa_target_strobe.sv",
    "rtl/fsa_xbar_return.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "nand_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fsa_tb",
    "files": [
      "tb/fsa_tb_pkg.sv",
      "tb/fsa_emulator.sv",
      "tb/fsa_nand_die.sv",
      "tb/fsa_ref_model.sv",
      "tb/fsa_spi_master.sv",
      "tb/fsa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=virus",
      "+test=bist",
      "+test=resets",
      "+test=spi",
      "+test=multiplane",
      "+test=busydie",
      "+test=buffers",
      "+test=lateread",
      "+test=diefail",
      "+test=collisions"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/fsa_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "dieplane_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
