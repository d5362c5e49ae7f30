# Engine floorplan and placement

ENGINE_DIR := $(BUILD)/flow_engine
ENGINE_THREADS ?= $(FLOW_THREADS)
SHARD_VIEWS := $(ENGINE_DIR)/shard
SHARD_PLACED := $(SHARD_DIR)/placed.odb

.PHONY: abstract-shard floorplan-engine place-engine check-floorplan check-floorplan-ci

abstract-shard: $(SHARD_VIEWS)/flow_shard.lef $(SHARD_VIEWS)/flow_shard_slow.lib \
  $(SHARD_VIEWS)/flow_shard_typical.lib $(SHARD_VIEWS)/flow_shard_fast.lib
floorplan-engine: $(ENGINE_DIR)/floorplan.png
place-engine: $(ENGINE_DIR)/placed.png

ENGINE_ENV := KIT_DIR=$(KIT_DIR) ENGINE_DIR=$(ENGINE_DIR) ENGINE_NETLIST=$(ENGINE_NETLIST) \
  SHARD_PLACED=$(SHARD_PLACED) SHARD_VIEWS=$(SHARD_VIEWS) SHARD_SDC=$(ROOT)/constraints/flow_shard.sdc \
  SHARD_LEF=$(SHARD_VIEWS)/flow_shard.lef SHARD_LIB=$(SHARD_VIEWS)/flow_shard_slow.lib \
  ENGINE_SDC=$(ROOT)/constraints/flow_engine.sdc FLOW_THREADS=$(ENGINE_THREADS) \
  SIGNOFF_MODE=func SCAN_ENABLE_FREE=1

# One OpenROAD session
# A session fails on a Tcl error and on a constraint that names nothing.
# $(1) script, $(2) log name, $(3) extra environment
define engine_session
@mkdir -p $(ENGINE_DIR)/logs
set -o pipefail; cd $(ROOT) && env $(ENGINE_ENV) $(3) openroad -exit -no_splash -threads $(ENGINE_THREADS) \
  flow/engine/$(1).tcl 2>&1 | tee $(ENGINE_DIR)/logs/$(2).log
@! grep -E '\[WARNING STA-[0-9]+\] .* not found' $(ENGINE_DIR)/logs/$(2).log
endef

# Shard abstract from its placed database
# Each corner's timing model is written in a session of its own, since a session with several corners gives every view the slow clock-to-output.
$(eval $(call content_sum,engine-abstract,flow/engine/abstract.tcl))
$(SHARD_VIEWS)/flow_shard.lef: $(SHARD_PLACED) $(SUM_DIR)/engine-abstract.md5 $(KIT_STAMP)
	@echo "== shard abstract"
	$(call engine_session,abstract,abstract)
	@test -s $@

$(eval $(call content_sum,engine-model,flow/engine/model.tcl constraints/flow_shard.sdc))
$(SHARD_VIEWS)/flow_shard_%.lib: $(SHARD_PLACED) $(SUM_DIR)/engine-model.md5 $(KIT_STAMP)
	@echo "== shard timing model, $* corner"
	$(call engine_session,model,model_$*,MODEL_CORNER=$*)
	@test -s $@

# Engine stages
# $(1) script, $(2) database written, $(3) database or views read, $(4) committed files read
define engine_stage
$(eval $(call content_sum,engine-$(1),flow/engine/$(1).tcl $(4)))
$(ENGINE_DIR)/$(2): $(3) $(SUM_DIR)/engine-$(1).md5 $(KIT_STAMP)
	@echo "== engine stage $(1)"
	$$(call engine_session,$(1),$(1))
	@test -s $$@
endef

$(eval $(call engine_stage,floorplan,2_1_floorplan.odb,$(ENGINE_NETLIST) $(SHARD_VIEWS)/flow_shard.lef))
$(eval $(call engine_stage,shards,2_2_shards.odb,$(ENGINE_DIR)/2_1_floorplan.odb))
$(eval $(call engine_stage,pins,2_3_pins.odb,$(ENGINE_DIR)/2_2_shards.odb))
$(eval $(call engine_stage,pdn,2_4_pdn.odb,$(ENGINE_DIR)/2_3_pins.odb))
$(eval $(call engine_stage,scan,3_1_scan.odb,$(ENGINE_DIR)/2_4_pdn.odb,constraints/flow_engine.sdc))
$(eval $(call engine_stage,place,3_place.odb,$(ENGINE_DIR)/3_1_scan.odb $(SHARD_VIEWS)/flow_shard_slow.lib,\
  constraints/flow_engine.sdc))

# Pictures
$(eval $(call content_sum,engine-picture,flow/engine/picture.tcl))
$(ENGINE_DIR)/floorplan.png: $(ENGINE_DIR)/2_4_pdn.odb $(SUM_DIR)/engine-picture.md5
	@echo "== engine floorplan picture"
	cd $(ROOT) && env $(ENGINE_ENV) PICTURE_DB=$< PICTURE_FILE=$@ xvfb-run -a openroad -gui -no_splash -exit \
	  flow/engine/picture.tcl > $(ENGINE_DIR)/logs/floorplan_picture.log 2>&1
	@test -s $@

$(ENGINE_DIR)/placed.png: $(ENGINE_DIR)/3_place.odb $(SUM_DIR)/engine-picture.md5
	@echo "== engine placement picture"
	cd $(ROOT) && env $(ENGINE_ENV) PICTURE_DB=$< PICTURE_FILE=$@ xvfb-run -a openroad -gui -no_splash -exit \
	  flow/engine/picture.tcl > $(ENGINE_DIR)/logs/placed_picture.log 2>&1
	@test -s $@

# Floorplan and scan targets of both placed levels
check-floorplan: $(SHARD_PLACED) $(ENGINE_DIR)/3_place.odb
	cd $(ROOT) && $(PYTHON_EXE) scripts/check_floorplan.py --shard $(SHARD_PLACED) --engine $(ENGINE_DIR)/3_place.odb

# The same targets in CI, on the shard after global placement and on the top's floorplan with its chains
check-floorplan-ci:
	$(MAKE) --no-print-directory SHARD_PLACED=$(SHARD_DIR)/5_place.odb $(ENGINE_DIR)/3_1_scan.odb
	cd $(ROOT) && $(PYTHON_EXE) scripts/check_floorplan.py --shard $(SHARD_DIR)/5_place.odb --engine $(ENGINE_DIR)/3_1_scan.odb
