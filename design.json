{
  "top": "fhc",
  "files": [
    "rtl/fhc_pkg.sv",
    "rtl/ant_dl_port.sv",
    "rtl/ant_ul_port.sv",
    "rtl/axi_front.sv",
    "rtl/clock_divider_flop.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/compressor.sv",
    "rtl/control_regs.sv",
    "rtl/decompressor.sv",
    "rtl/fh_rx_port.sv",
    "rtl/fh_tx_port.sv",
    "rtl/fhc.sv",
    "rtl/funnel_crossbar.sv",
    "rtl/funnel_line_reader.sv",
    "rtl/packer.sv",
    "rtl/packet_buffer.sv",
    "rtl/parser.sv",
    "rtl/reorder.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/section_table.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x64.sv",
    "rtl/ul_frame_control.sv",
    "rtl/ul_staging.sv",
    "rtl/unpack_funnel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "half_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "quarter_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fhc_tb",
    "files": [
      "tb/fhc_tb_pkg.sv",
      "tb/mac_rx_driver.sv",
      "tb/mac_tx_checker.sv",
      "tb/ant_dl_checker.sv",
      "tb/ant_ul_driver.sv",
      "tb/axi_master.sv",
      "tb/clock_checker.sv",
      "tb/port_reset_checker.sv",
      "tb/fhc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/compression.hex",
      "tests/cases/decompression.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dl_widths",
      "+test=ul_widths",
      "+test=peaks",
      "+test=reorder",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_half",
      "+test=reset_quarter",
      "+test=section_table",
      "+test=ul_layout",
      "+test=axi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fhc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fhc_func.sdc",
      "constraints/fhc_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
