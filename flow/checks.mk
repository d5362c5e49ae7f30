# Project checks beyond sign-off

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECKS_PYTHON ?= $(PYTHON_EXE)

# Inputs, final results by default
SHARD_SYNTH_V ?= $(BUILD)/flow_shard/synth.v
SHARD_FINAL_V ?= $(BUILD)/flow_shard/final.v
SHARD_FINAL_SPEF ?= $(BUILD)/flow_shard/final.spef
SHARD_FINAL_ODB ?= $(BUILD)/flow_shard/final.odb
SHARD_FINAL_GDS ?= $(BUILD)/flow_shard/final.gds
ENGINE_SYNTH_V ?= $(BUILD)/flow_engine/synth/synth.v
ENGINE_FINAL_V ?= $(BUILD)/flow_engine/final.v
ENGINE_FINAL_SPEF ?= $(BUILD)/flow_engine/final.spef
ENGINE_FINAL_ODB ?= $(BUILD)/flow_engine/final.odb
ENGINE_FINAL_GDS ?= $(BUILD)/flow_engine/final.gds
SHARD_VIEW_DIR ?= $(or $(SHARD_VIEWS),$(BUILD)/flow_shard/views)

# Limits from the specification's targets
CORE_INSERTION_MAX_PS := 595
CORE_SKEW_MAX_PS := 100
HOST_INSERTION_MAX_PS := 350
SLVT_MAX_PCT := 35

.PHONY: flat-timing clock-insertion flat-timing-shard flat-timing-placed slvt-share no-256x64 checks checks-bad

checks: flat-timing slvt-share no-256x64

# Flat timing of the top with every shard copy
# Both modes at the slow and fast corners, one sta session each. FLAT_OPTIONS=--without-parasitics gives an estimate
# without the top's SPEF, and fails.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_OPTIONS ?=
FLAT_ENGINE = $(CHECKS_PYTHON) scripts/flat_timing.py --design flow_engine --sdc constraints/flow_engine.sdc \
  --netlist $(SHARD_FINAL_V) --netlist $(ENGINE_FINAL_V) --spef "$(ENGINE_FINAL_SPEF)" --block flow_shard \
  --block-count 8 --block-spef $(SHARD_FINAL_SPEF) --macros 64 --host-clock host_clk \
  --core-max-ps $(CORE_INSERTION_MAX_PS) --core-skew-ps $(CORE_SKEW_MAX_PS) --host-max-ps $(HOST_INSERTION_MAX_PS) \
  --kit $(KIT_DIR) --threads $(CHECK_THREADS)

flat-timing:
	cd $(ROOT) && $(FLAT_ENGINE) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --out $(CHECKS_DIR)/flat_timing \
	  $(FLAT_OPTIONS)

# Clock insertion and skew alone, functional mode at the slow and fast corners
clock-insertion:
	cd $(ROOT) && $(FLAT_ENGINE) --modes func --corners slow fast --clock-only --out $(CHECKS_DIR)/clock_insertion \
	  $(FLAT_OPTIONS)

# Flat timing on the merged layout
# The top's final DEF with every shard copy's routed layout in place is extracted in one piece, so that the
# coupling between the top's wires and the shards' is in the parasitics.
MERGED_DIR := $(CHECKS_DIR)/merged
KIT_LEFS := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeram7_128x64.lef $(SHARD_VIEW_DIR)/flow_shard.lef
.PHONY: merged-timing
merged-timing: ENGINE_FINAL_SPEF = $(MERGED_DIR)/merged.spef
merged-timing:
	@mkdir -p $(MERGED_DIR)
	cd $(ROOT) && $(CHECKS_PYTHON) scripts/merge_def.py --top $(BUILD)/flow_engine/final.def \
	  --block $(BUILD)/flow_shard/final.def $(foreach lef,$(KIT_LEFS),--lef $(lef)) --out $(MERGED_DIR)/merged.def
	cd $(ROOT) && KIT_DIR=$(KIT_DIR) THREADS=$(CHECK_THREADS) LAYOUT=$(MERGED_DIR)/merged.def \
	  SPEF=$(MERGED_DIR)/merged.spef openroad -exit -no_splash flow/engine/extract_merged.tcl 2>&1 \
	  | tee $(MERGED_DIR)/extract.log
	@test -s $(MERGED_DIR)/merged.spef
	cd $(ROOT) && $(FLAT_ENGINE) --merged --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --out $(CHECKS_DIR)/flat_timing_merged

# The shard alone, with its own constraints
flat-timing-shard:
	cd $(ROOT) && $(CHECKS_PYTHON) scripts/flat_timing.py --design flow_shard --sdc constraints/flow_shard.sdc \
	  --netlist $(SHARD_FINAL_V) --spef $(SHARD_FINAL_SPEF) --macros 8 --core-max-ps $(CORE_INSERTION_MAX_PS) \
	  --core-skew-ps $(CORE_SKEW_MAX_PS) --kit $(KIT_DIR) --threads $(CHECK_THREADS) --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) --out $(CHECKS_DIR)/flat_timing_shard

# Placed top for development
# The netlist is written from the placed database, and the top has no parasitics yet, so the run prints estimates
# and fails. The database is read as it stands, since a prerequisite would rebuild the placement.
PLACED_ENGINE_ODB ?= $(BUILD)/flow_engine/3_place.odb
PLACED_ENGINE_V := $(CHECKS_DIR)/placed/flow_engine.v

flat-timing-placed: ENGINE_FINAL_V = $(PLACED_ENGINE_V)
flat-timing-placed: ENGINE_FINAL_SPEF =
flat-timing-placed:
	@echo "== placed top netlist from $(PLACED_ENGINE_ODB)"
	@test -s $(PLACED_ENGINE_ODB)
	@mkdir -p $(dir $(PLACED_ENGINE_V))
	echo 'read_db $(PLACED_ENGINE_ODB)' > $(CHECKS_DIR)/placed/write_netlist.tcl
	echo 'set physical {}' >> $(CHECKS_DIR)/placed/write_netlist.tcl
	echo 'foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] {' \
	  'if {[regexp {^(TAPCELL|FILLER|DECAP)} [$$master getName]]} { lappend physical [$$master getName] } } }' \
	  >> $(CHECKS_DIR)/placed/write_netlist.tcl
	echo 'write_verilog -remove_cells $$physical $(PLACED_ENGINE_V)' >> $(CHECKS_DIR)/placed/write_netlist.tcl
	openroad -exit -no_splash $(CHECKS_DIR)/placed/write_netlist.tcl > $(CHECKS_DIR)/placed/write_netlist.log 2>&1
	@test -s $(PLACED_ENGINE_V)
	cd $(ROOT) && $(FLAT_ENGINE) --without-parasitics --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --out $(CHECKS_DIR)/flat_timing_placed

# SLVT share of the whole block
slvt-share:
	cd $(ROOT) && $(CHECKS_PYTHON) scripts/slvt_share.py --top flow_engine --netlist $(SHARD_FINAL_V) \
	  --netlist $(ENGINE_FINAL_V) --block flow_shard --block-count 8 --max-pct $(SLVT_MAX_PCT) \
	  --report $(CHECKS_DIR)/slvt_share.txt

# No 256x64 SRAM in any netlist, database, layout, view or the kit
no-256x64:
	cd $(ROOT) && $(CHECKS_PYTHON) scripts/no_macro_256.py \
	  --netlist $(SHARD_SYNTH_V) --netlist $(SHARD_FINAL_V) --netlist $(ENGINE_SYNTH_V) --netlist $(ENGINE_FINAL_V) \
	  --odb $(SHARD_FINAL_ODB) --odb $(ENGINE_FINAL_ODB) --gds $(SHARD_FINAL_GDS) --gds $(ENGINE_FINAL_GDS) \
	  --folder $(KIT_DIR) --folder $(SHARD_VIEW_DIR) --folder $(BUILD)/flow_engine/views --report $(CHECKS_DIR)/no_256x64.txt

# Bad inputs that each check must refuse
# Each case must fail, and for its own reason.
BAD_DIR := $(CHECKS_DIR)/bad
checks-bad:
	@mkdir -p $(BAD_DIR)
	@echo "== bad case: a netlist in SLVT cells only"
	cd $(ROOT) && ! $(CHECKS_PYTHON) scripts/slvt_share.py --top slvt_all_slvt --netlist tests/cases/slvt_all_slvt.v \
	  --max-pct $(SLVT_MAX_PCT) --report $(BAD_DIR)/slvt_share.txt
	grep -q 'failed: SLVT 75.0% of 4 cells' $(BAD_DIR)/slvt_share.txt
	@echo "== bad case: a netlist that names the 256x64 SRAM"
	cd $(ROOT) && ! $(CHECKS_PYTHON) scripts/no_macro_256.py --netlist tests/cases/netlist_256x64.v \
	  --odb $(SHARD_FINAL_ODB) --gds $(SHARD_FINAL_GDS) --folder $(SHARD_VIEW_DIR) --report $(BAD_DIR)/no_256x64.txt
	grep -q 'failed: tests/cases/netlist_256x64.v:[0-9]*: fakeram7_256x64 u_macro' $(BAD_DIR)/no_256x64.txt
	@echo "== bad case: a netlist that names the 256x64 SRAM by its kit name"
	cd $(ROOT) && ! $(CHECKS_PYTHON) scripts/no_macro_256.py --netlist tests/cases/netlist_fakeram_256x64.v \
	  --odb $(SHARD_FINAL_ODB) --gds $(SHARD_FINAL_GDS) --folder $(SHARD_VIEW_DIR) --report $(BAD_DIR)/no_256x64_kit_name.txt
	grep -q 'failed: tests/cases/netlist_fakeram_256x64.v:[0-9]*: fakeram_256x64 u_macro' $(BAD_DIR)/no_256x64_kit_name.txt
	@echo "== bad case: a missing layout"
	cd $(ROOT) && ! $(CHECKS_PYTHON) scripts/no_macro_256.py --netlist $(SHARD_FINAL_V) --odb $(SHARD_FINAL_ODB) \
	  --gds $(BAD_DIR)/absent.gds --folder $(SHARD_VIEW_DIR) --report $(BAD_DIR)/no_256x64_missing.txt
	grep -q 'failed: missing layout' $(BAD_DIR)/no_256x64_missing.txt
	@echo "== bad case: a clock entry 450 ps late on the shard"
	cd $(ROOT) && ! $(CHECKS_PYTHON) scripts/flat_timing.py --design flow_shard \
	  --sdc tests/cases/flat_shard_late_clock.sdc --netlist $(SHARD_FINAL_V) --spef $(SHARD_FINAL_SPEF) --macros 8 \
	  --core-max-ps $(CORE_INSERTION_MAX_PS) --core-skew-ps $(CORE_SKEW_MAX_PS) --kit $(KIT_DIR) \
	  --threads $(CHECK_THREADS) --modes func --corners slow --clock-only --out $(BAD_DIR)/flat_late_clock
	grep -q 'failed: func/slow: core insertion .* over $(CORE_INSERTION_MAX_PS) ps' $(BAD_DIR)/flat_late_clock/summary.txt
	@echo "== bad case: a setup uncertainty of 150 ps on the shard"
	cd $(ROOT) && ! $(CHECKS_PYTHON) scripts/flat_timing.py --design flow_shard \
	  --sdc tests/cases/flat_shard_wide_uncertainty.sdc --netlist $(SHARD_FINAL_V) --spef $(SHARD_FINAL_SPEF) --macros 8 \
	  --core-max-ps $(CORE_INSERTION_MAX_PS) --core-skew-ps $(CORE_SKEW_MAX_PS) --kit $(KIT_DIR) \
	  --threads $(CHECK_THREADS) --modes func --corners slow --out $(BAD_DIR)/flat_wide_uncertainty
	grep -q 'failed: func/slow: setup WNS -' $(BAD_DIR)/flat_wide_uncertainty/summary.txt
	@echo "== bad case: the top without its parasitics"
	set -o pipefail; cd $(ROOT) && ! $(FLAT_ENGINE) --spef $(BAD_DIR)/absent.spef --out $(BAD_DIR)/flat_no_spef \
	  | tee $(BAD_DIR)/flat_no_spef.log
	grep -q 'FAIL (no parasitics)' $(BAD_DIR)/flat_no_spef.log
	@echo "== every bad case failed as it should"
