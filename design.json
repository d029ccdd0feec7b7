{
  "top": "brx",
  "files": [
    "rtl/brx.v",
    "rtl/brx_aligner.v",
    "rtl/brx_alignment_buffer.v",
    "rtl/brx_axi_slave.v",
    "rtl/brx_burst_queue.v",
    "rtl/brx_check_lane.v",
    "rtl/brx_clock_gate.v",
    "rtl/brx_code_rom.v",
    "rtl/brx_core_status.v",
    "rtl/brx_lane_array.v",
    "rtl/brx_layer_sequencer.v",
    "rtl/brx_loader.v",
    "rtl/brx_message_store.v",
    "rtl/brx_output_packer.v",
    "rtl/brx_posterior_store.v",
    "rtl/brx_q_buffer.v",
    "rtl/brx_registers.v",
    "rtl/brx_reset_sync.v",
    "rtl/brx_rotate_forward.v",
    "rtl/brx_rotate_inverse.v",
    "rtl/brx_schedule_rom.v",
    "rtl/brx_sram_256x128.v",
    "rtl/brx_sram_256x256.v",
    "rtl/brx_sram_64x256.v",
    "rtl/brx_syndrome.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "axi_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "tb/brx_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=second_candidate",
      "+test=near_limit",
      "+test=bursts",
      "+test=failing",
      "+test=ready_low",
      "+test=ready_drops +seed=3",
      "+test=registers",
      "+test=resets +seed=5",
      "+test=alignment",
      "+test=backlog"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/brx_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/brx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
