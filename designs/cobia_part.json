{
  "top": "cobia_part",
  "files": [
    "rtl/cobia_pkg.sv",
    "rtl/cobia_icg.sv",
    "rtl/cobia_sync2.sv",
    "rtl/cobia_ram_256x128.sv",
    "rtl/cobia_ram_256x32.sv",
    "rtl/cobia_ram_256x64.sv",
    "rtl/cobia_ram_64x256.sv",
    "rtl/cobia_rf_64x64.sv",
    "rtl/cobia_ingress.sv",
    "rtl/cobia_sched.sv",
    "rtl/cobia_lookup.sv",
    "rtl/cobia_extract.sv",
    "rtl/cobia_egress.sv",
    "rtl/cobia_tblacc.sv",
    "rtl/cobia_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cobia_tb",
    "files": [
      "rtl/cobia_reset.sv",
      "rtl/cobia_port_in.sv",
      "rtl/cobia_apb.sv",
      "rtl/cobia_tblbus.sv",
      "rtl/cobia_port_out.sv",
      "rtl/cobia_prs.sv",
      "tb/cobia_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=root_fields",
      "+test=walks",
      "+test=bitmap",
      "+test=windows",
      "+test=framing",
      "+test=tenants",
      "+test=apb_errors",
      "+test=core_reset",
      "+test=random",
      "+test=apb_reset",
      "+test=reset_handshake"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cobia_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "flow/cobia_part/config.mk",
    "sdc": [
      "constraints/cobia_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_mpps_min",
    "claimed": null
  }
}
