# Shard sources
SHARD_SOURCES = \
  rtl/flow_pkg.sv \
  rtl/clock_gate.sv \
  rtl/sram_128x64.sv \
  rtl/shard_subtable.sv \
  rtl/shard_compare.sv \
  rtl/shard_output.sv \
  rtl/flow_shard.sv
