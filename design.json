{
  "top": "flow_engine",
  "files": ["rtl/flow_pkg.sv", "rtl/flow_h3_pkg.sv",
            "rtl/clock_gate.sv", "rtl/sync_bit.sv", "rtl/sram_128x64.sv",
            "rtl/shard_subtable.sv", "rtl/shard_compare.sv", "rtl/shard_output.sv", "rtl/flow_shard.sv",
            "rtl/host_cdc_fifo.sv", "rtl/host_link.sv", "rtl/host_tracker.sv", "rtl/host_out_queue.sv", "rtl/flow_host.sv",
            "rtl/engine_reset_stage.sv", "rtl/engine_reset.sv", "rtl/engine_ingress.sv", "rtl/engine_hash.sv",
            "rtl/engine_arbiter.sv", "rtl/engine_request.sv", "rtl/engine_config.sv", "rtl/engine_sweep.sv",
            "rtl/engine_result.sv", "rtl/engine_victim.sv", "rtl/flow_engine.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
             {"port": "host_clk", "period_ns": 2.0, "target_ns": 2.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "host_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "flow_engine_tb",
            "files": ["tb/flow_tb_pkg.sv", "tb/flow_scoreboard.sv", "tb/flow_host_model.sv", "tb/flow_engine_tb.sv"],
            "inc": [], "data": ["tests/cases/serial.hex"], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=allmiss", "+test=bucket", "+test=tracker", "+test=demote2",
                         "+test=dmastall", "+test=corereset", "+test=hostreset", "+test=epochs", "+test=config", "+test=cases",
                         "+test=resetstale,resettraffic"]},
  "spec": "doc/spec.rst",
  "model": "model/flow_model.py",
  "macros": ["fakeram7_128x64", "flow_shard"],
  "platform": "asap7",
  "flow": {"config": "flow/flow_engine/config.mk", "sdc": ["constraints/flow_engine.sdc"]},
  "goal": {"figure": "bench_lookups_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
