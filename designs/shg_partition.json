{
  "top": "shg_partition",
  "files": [
    "rtl/common/shg_pkg.sv",
    "rtl/ihp/shg_bank_ram.sv",
    "rtl/ihp/shg_clock_gate.sv",
    "rtl/ihp/shg_sync.sv",
    "rtl/common/shg_bank_buffer.sv",
    "rtl/common/shg_bank_controller.sv",
    "rtl/common/shg_carry_registers.sv",
    "rtl/common/shg_input_fifo.sv",
    "rtl/common/shg_partition.sv",
    "rtl/common/shg_partition_control.sv",
    "rtl/common/shg_partition_dump.sv",
    "rtl/common/shg_partition_records.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "shg_tb",
    "files": [
      "rtl/common/shg_pkg.sv",
      "rtl/ihp/shg_queue_ram.sv",
      "rtl/ihp/shg_table_ram.sv",
      "rtl/common/shg_config.sv",
      "rtl/common/shg_evt_input.sv",
      "rtl/common/shg_frame_control.sv",
      "rtl/common/shg_frame_count.sv",
      "rtl/common/shg_map.sv",
      "rtl/common/shg_queue_read.sv",
      "rtl/common/shg_queue_write.sv",
      "rtl/common/shg_rdo_output.sv",
      "rtl/common/shg_rdo_pack.sv",
      "rtl/common/shg_record_arbiter.sv",
      "rtl/common/shg_record_fifo.sv",
      "rtl/common/shg_reset_sync.sv",
      "rtl/common/shg_skid.sv",
      "rtl/common/shg_top.sv",
      "rtl/common/shg_top_reset.sv",
      "rtl/common/shg_transport.sv",
      "tb/shg_tb_pkg.sv",
      "tb/shg_tb.sv"
    ],
    "inc": [],
    "seconds": 35,
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=reset_sweep +seed=3",
      "+test=carry_handover +seed=4"
    ],
    "data": [
      "tests/cases/mapping.txt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/shg_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/shg_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
