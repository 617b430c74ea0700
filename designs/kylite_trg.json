{
  "top": "kylite_trg",
  "files": [
    "rtl/common/trg_pkg.sv",
    "rtl/common/trg_clock_gate.sv",
    "rtl/common/trg_sync.sv",
    "rtl/common/trg_reset.sv",
    "rtl/quadrant/trg_line_buffer.sv",
    "rtl/quadrant/trg_patch_queue.sv",
    "rtl/quadrant/trg_patch_lane.sv",
    "rtl/quadrant/trg_state_buffer.sv",
    "rtl/quadrant/trg_cand_sorter.sv",
    "rtl/quadrant/trg_word_pipe.sv",
    "rtl/quadrant/trg_quadrant.sv",
    "rtl/top/trg_ingress.sv",
    "rtl/top/trg_state_mem.sv",
    "rtl/top/trg_cfg_bank.sv",
    "rtl/top/trg_merge_pair.sv",
    "rtl/top/trg_merge.sv",
    "rtl/top/trg_apb.sv",
    "rtl/top/trg_regfile.sv",
    "rtl/top/kylite_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kylite_trg_tb",
    "files": [
      "tb/trg_pin_checker.sv",
      "tb/kylite_trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=gaps",
      "+test=errors",
      "+test=config",
      "+test=mask",
      "+test=flash_track",
      "+test=snapshot",
      "+test=state_access",
      "+test=resets_core",
      "+test=resets_apb",
      "+test=resets_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kylite_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "trg_quadrant"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/kylite_trg/config.mk",
    "sdc": [
      "constraints/kylite_trg/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}