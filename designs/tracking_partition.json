{
  "top": "tracking_partition",
  "files": [
    "rtl/booth_encoder.sv",
    "rtl/booth_partial_products.sv",
    "rtl/broadcast_station.sv",
    "rtl/carrier_nco.sv",
    "rtl/carry_save_tree.sv",
    "rtl/channel_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/code_buffer.sv",
    "rtl/code_memory.sv",
    "rtl/code_nco.sv",
    "rtl/config_endpoint.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/correlator.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/horner_multiplier.sv",
    "rtl/measurement_fifo.sv",
    "rtl/parallel_prefix_adder.sv",
    "rtl/poly_evaluator.sv",
    "rtl/polynomial_buffer.sv",
    "rtl/skid_station.sv",
    "rtl/subintegration_buffer.sv",
    "rtl/timebase_copy.sv",
    "rtl/tracking_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "s_smp_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tracking_engine_tb",
    "files": [
      "rtl/axi_lite_slave.sv",
      "rtl/drift_estimator.sv",
      "rtl/measurement_merge.sv",
      "rtl/register_block.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/residual_receive.sv",
      "rtl/sample_input.sv",
      "rtl/timebase.sv",
      "rtl/tracking_engine.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_1",
    "plusargs": [
      "+test=workload",
      "+test=code_periods",
      "+test=corrections",
      "+test=gaps",
      "+test=limits",
      "+test=bank_swap",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_min +seed=3",
      "+test=first_access",
      "+test=holding"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tracking_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/partition.tcl",
    "sdc": [
      "constraints/tracking_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ms_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kompaktkurs VHDL (Molitor, Ritter), chapter 6, section 6.5"
    ]
  }
}
