# Kit, synthesis and shard placement

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
ROOT ?= $(CURDIR)
BUILD ?= $(ROOT)/build
PYTHON_EXE ?= python3
FLOW_THREADS := 8

PROJECT_ROOT := $(ROOT)
include $(ROOT)/flow/flow_shard/sources.mk
include $(ROOT)/flow/flow_engine/sources.mk

KIT_DIR := $(BUILD)/kit/asap7
KIT_STAMP := $(BUILD)/kit/trimmed.stamp
SHARD_DIR := $(BUILD)/flow_shard
SHARD_NETLIST := $(SHARD_DIR)/synth.v
ENGINE_SYNTH_DIR := $(BUILD)/flow_engine/synth
ENGINE_NETLIST := $(ENGINE_SYNTH_DIR)/synth.v
SUM_DIR := $(BUILD)/sums

# The platform sets its own list after the design's, so the flops without a scan twin are barred here.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: kit synth-shard synth-engine floorplan-shard place-shard FORCE

kit: $(KIT_STAMP)
synth-shard: $(SHARD_NETLIST)
synth-engine: $(ENGINE_NETLIST)
floorplan-shard: $(SHARD_DIR)/3_pdn.odb
place-shard: $(SHARD_DIR)/placed.png

# Content sums
# A sum file changes only when the content of its inputs changes, so a stage reruns for an edit and not for a touch.
# $(1) name, $(2) files, $(3) words that count too
define content_sum
$(SUM_DIR)/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@(cd $(ROOT) && md5sum $(2) && echo '$(3)') > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# Trimmed kit
$(eval $(call content_sum,kit,scripts/trim_kit.py scripts/check_kit.py,\
  $(shell find $(FLOW_HOME)/platforms/asap7 -type f -printf '%P %s %T@\n' | md5sum)))

$(KIT_STAMP): $(SUM_DIR)/kit.md5
	cd $(ROOT) && $(PYTHON_EXE) scripts/trim_kit.py --target $(KIT_DIR)
	cd $(ROOT) && $(PYTHON_EXE) scripts/check_kit.py $(KIT_DIR)
	touch $@

# Synthesis through the stock flow
# $(1) level, $(2) work folder, $(3) netlist
define synthesis
$(3): $(SUM_DIR)/synth-$(1).md5 $(KIT_STAMP)
	@echo "== synthesis of $(1)"
	rm -rf $(2)
	mkdir -p $(2)
	set -o pipefail; cd $(ROOT) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory \
	  -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(2) \
	  NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  do-yosys-canonicalize do-yosys 2>&1 | tee $(2)/synth.log
	cp $(2)/results/asap7/$(1)/base/1_2_yosys.v $(3)
	cp $(2)/reports/asap7/$(1)/base/synth_stat.txt $(dir $(3))synth_stat.txt
	@grep -E '^ +[0-9]+ .* cells$$$$' $(dir $(3))synth_stat.txt
endef

$(eval $(call content_sum,synth-flow_shard,flow/flow_shard/config.mk flow/flow_shard/sources.mk \
  constraints/flow_shard.sdc $(SHARD_SOURCES),$(SYNTH_DONT_USE)))
$(eval $(call synthesis,flow_shard,$(SHARD_DIR)/orfs,$(SHARD_NETLIST)))

$(eval $(call content_sum,synth-flow_engine,flow/flow_engine/config.mk flow/flow_engine/sources.mk flow/flow_engine/canonicalize.tcl \
  constraints/flow_engine.sdc $(ENGINE_SOURCES),$(SYNTH_DONT_USE)))
$(eval $(call synthesis,flow_engine,$(ENGINE_SYNTH_DIR)/orfs,$(ENGINE_NETLIST)))

# Shard stages in OpenROAD
# A stage fails on a Tcl error and on a constraint that names nothing.
# $(1) script, $(2) database written, $(3) database or netlist read
SHARD_ENV := KIT_DIR=$(KIT_DIR) SHARD_DIR=$(SHARD_DIR) NETLIST=$(SHARD_NETLIST) \
  SDC_FILE=$(ROOT)/constraints/flow_shard.sdc FLOW_THREADS=$(FLOW_THREADS) SIGNOFF_MODE=func SCAN_ENABLE_FREE=1

define shard_stage
$(eval $(call content_sum,shard-$(1),flow/scripts/$(1).tcl flow/scripts/libraries.tcl flow/scripts/settings.tcl flow/scripts/pins.tcl \
  constraints/flow_shard.sdc))
$(SHARD_DIR)/$(2): $(SHARD_DIR)/$(3) $(SUM_DIR)/shard-$(1).md5 $(KIT_STAMP)
	@echo "== shard stage $(1)"
	@mkdir -p $(SHARD_DIR)/logs
	set -o pipefail; cd $(ROOT) && env $(SHARD_ENV) openroad -exit -no_splash -threads $(FLOW_THREADS) \
	  flow/scripts/$(1).tcl 2>&1 | tee $(SHARD_DIR)/logs/$(1).log
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(SHARD_DIR)/logs/$(1).log; then rm -f $$@; exit 1; fi
	@test -s $$@
endef

$(eval $(call shard_stage,floorplan,1_floorplan.odb,synth.v))
$(eval $(call shard_stage,tapcell,2_tapcell.odb,1_floorplan.odb))
$(eval $(call shard_stage,pdn,3_pdn.odb,2_tapcell.odb))
$(eval $(call shard_stage,scan,4_scan.odb,3_pdn.odb))
$(eval $(call shard_stage,place,5_place.odb,4_scan.odb))
$(eval $(call shard_stage,resize,6_resize.odb,5_place.odb))
$(eval $(call shard_stage,detail,placed.odb,6_resize.odb))
$(eval $(call shard_stage,report,placed.rpt,placed.odb))

# Placed layout picture
$(eval $(call content_sum,shard-picture,flow/scripts/picture.py))
$(SHARD_DIR)/placed.png: $(SHARD_DIR)/placed.rpt $(SUM_DIR)/shard-picture.md5
	@echo "== shard picture"
	cd $(ROOT) && SHARD_DIR=$(SHARD_DIR) $(PYTHON_EXE) flow/scripts/picture.py
	@test -s $@

# Shard clock tree, routing and fill
$(eval $(call shard_stage,cts,7_cts.odb,placed.odb))
$(eval $(call shard_stage,grt,8_grt.odb,7_cts.odb))
$(eval $(call shard_stage,drt,9_route.odb,8_grt.odb))
$(eval $(call shard_stage,fill,10_fill.odb,9_route.odb))
$(eval $(call shard_stage,final,final.odb,10_fill.odb))
$(SHARD_DIR)/final.def $(SHARD_DIR)/final.v $(SHARD_DIR)/final.spef $(SHARD_DIR)/final.rpt: $(SHARD_DIR)/final.odb ;

# Shard GDS through KLayout
$(eval $(call content_sum,shard-stream,flow/scripts/stream.py))
$(SHARD_DIR)/final.gds: $(SHARD_DIR)/final.def $(SUM_DIR)/shard-stream.md5 $(KIT_STAMP)
	@echo "== shard GDS"
	set -o pipefail; cd $(ROOT) && KIT_DIR=$(KIT_DIR) SHARD_DIR=$(SHARD_DIR) $(PYTHON_EXE) flow/scripts/stream.py 2>&1 \
	  | tee $(SHARD_DIR)/logs/stream.log
	@test -s $@

# Shard hand-off views, one session for each corner
SHARD_HANDOFF := $(SHARD_DIR)/views
$(eval $(call content_sum,shard-views,flow/scripts/views.tcl constraints/flow_shard.sdc))

define shard_view
$(SHARD_HANDOFF)/flow_shard_$(1).lib: $(SHARD_DIR)/final.odb $(SUM_DIR)/shard-views.md5 $(KIT_STAMP)
	@echo "== shard views, $(1) corner"
	@mkdir -p $(SHARD_DIR)/logs
	set -o pipefail; cd $(ROOT) && env $(SHARD_ENV) TIMING_VIEW=1 VIEW_CORNER=$(1) openroad -exit -no_splash \
	  -threads $(FLOW_THREADS) flow/scripts/views.tcl 2>&1 | tee $(SHARD_DIR)/logs/views_$(1).log
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(SHARD_DIR)/logs/views_$(1).log; then rm -f $$@; exit 1; fi
	@test -s $$@
endef

$(eval $(call shard_view,slow))
$(eval $(call shard_view,typical))
$(eval $(call shard_view,fast))
$(SHARD_HANDOFF)/flow_shard.lef $(SHARD_HANDOFF)/flow_shard.v: $(SHARD_HANDOFF)/flow_shard_slow.lib ;

# Routed layout picture
$(eval $(call content_sum,shard-routed-picture,flow/scripts/routed_picture.py))
$(SHARD_DIR)/routed.png: $(SHARD_DIR)/final.gds $(SUM_DIR)/shard-routed-picture.md5
	@echo "== shard routed picture"
	cd $(ROOT) && KIT_DIR=$(KIT_DIR) SHARD_DIR=$(SHARD_DIR) $(PYTHON_EXE) flow/scripts/routed_picture.py
	@test -s $@

.PHONY: cts-shard route-shard shard
cts-shard: $(SHARD_DIR)/7_cts.odb
route-shard: $(SHARD_DIR)/9_route.odb
shard: $(SHARD_DIR)/final.gds $(SHARD_DIR)/routed.png \
  $(foreach corner,slow typical fast,$(SHARD_HANDOFF)/flow_shard_$(corner).lib) \
  $(SHARD_HANDOFF)/flow_shard.lef $(SHARD_HANDOFF)/flow_shard.v
