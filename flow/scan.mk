# Scan shift simulation

SCAN_SHARD_NETLIST ?= $(SHARD_DIR)/final.v
SCAN_TOP_NETLIST ?= $(ENGINE_DIR)/final.v
SCAN_THREADS ?= 4
SCAN_SHIFT := $(PYTHON_EXE) scripts/scan_shift.py --threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-shard scan-shift-bad

# Shard chains on the routed shard
scan-shift-shard: $(SCAN_SHARD_NETLIST)
	cd $(ROOT) && $(SCAN_SHIFT) --level shard --shard $(SCAN_SHARD_NETLIST)

# All 37 chains on the routed top, linked with the routed shard
scan-shift: $(SCAN_SHARD_NETLIST) $(SCAN_TOP_NETLIST)
	cd $(ROOT) && $(SCAN_SHIFT) --level top --shard $(SCAN_SHARD_NETLIST) --top $(SCAN_TOP_NETLIST)

# One broken link in a copy of the shard, which must fail
scan-shift-bad: $(SCAN_SHARD_NETLIST)
	cd $(ROOT) && $(SCAN_SHIFT) --level shard --shard $(SCAN_SHARD_NETLIST) --case tests/cases/scan_break.json
