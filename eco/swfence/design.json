{
  "top": "sabie_fca",
  "files": [
    "build/swfence/src/rtl/lib/fca_clock_gate.sv",
    "build/swfence/src/rtl/lib/fca_sync.sv",
    "build/swfence/src/rtl/lib/fca_reset_sync.sv",
    "build/swfence/src/rtl/lib/fca_dc_fifo.sv",
    "build/swfence/src/rtl/lib/fca_sram_data.sv",
    "build/swfence/src/rtl/lib/fca_sram_tag.sv",
    "build/swfence/src/rtl/fca_mesh_if.sv",
    "build/swfence/src/rtl/fca_fabric_fifos.sv",
    "build/swfence/src/rtl/fca_tlb.sv",
    "build/swfence/src/rtl/fca_store_buffer.sv",
    "build/swfence/src/rtl/fca_cache_pipe.sv",
    "build/swfence/src/rtl/fca_coherence.sv",
    "build/swfence/src/rtl/fca_port.sv",
    "build/swfence/src/rtl/fca_reset_bridge.sv",
    "build/swfence/src/rtl/fca_resets.sv",
    "build/swfence/src/rtl/fca_reg_front.sv",
    "build/swfence/src/rtl/fca_reg_control.sv",
    "build/swfence/src/rtl/fca_reg_soft.sv",
    "build/swfence/src/rtl/fca_reg_shadow.sv",
    "build/swfence/src/rtl/fca_reg_channels.sv",
    "build/swfence/src/rtl/fca_fence.sv",
    "build/swfence/src/rtl/fca_reg_block.sv",
    "build/swfence/src/rtl/sabie_fca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.857,
      "target_ns": 2.857
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_sys_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sabie_fca_tb",
    "files": [
      "build/swfence/src/tb/fca_tb_pkg.sv",
      "build/swfence/src/tb/fca_tb_if.sv",
      "build/swfence/src/tb/fca_tb_tests.sv",
      "build/swfence/src/tb/fca_tb_mesh.sv",
      "build/swfence/src/tb/fca_tb_fabric.sv",
      "build/swfence/src/tb/fca_tb_reg.sv",
      "build/swfence/src/tb/fca_tb_fabr.sv",
      "build/swfence/src/tb/sabie_fca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/random.hex",
      "tests/cases/model_cases.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=snoop",
      "+test=idle",
      "+test=partial",
      "+test=races",
      "+test=tlb",
      "+test=regs",
      "+test=fence",
      "+test=reset_sys",
      "+test=reset_fab",
      "+test=reset_reg",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ref_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Duet: Creating Harmony between Processors and Embedded FPGAs"
    ]
  }
}
