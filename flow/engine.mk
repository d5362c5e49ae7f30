# Engine floorplan, placement and back end

ENGINE_DIR := $(BUILD)/flow_engine
ENGINE_THREADS ?= $(FLOW_THREADS)
SHARD_PLACED := $(SHARD_DIR)/placed.odb

# The top is built on the routed shard's hand-off views. CI floorplans it on an early abstract instead.
SHARD_VIEWS ?= $(SHARD_HANDOFF)
EARLY_VIEWS := $(ENGINE_DIR)/shard-early

.PHONY: floorplan-engine place-engine cts-engine route-engine engine check-floorplan check-floorplan-ci

floorplan-engine: $(ENGINE_DIR)/floorplan.png
place-engine: $(ENGINE_DIR)/placed.png

ENGINE_ENV := KIT_DIR=$(KIT_DIR) ENGINE_DIR=$(ENGINE_DIR) ENGINE_NETLIST=$(ENGINE_NETLIST) \
  SHARD_PLACED=$(SHARD_PLACED) SHARD_VIEWS=$(SHARD_VIEWS) SHARD_DIR=$(SHARD_DIR) \
  SHARD_LEF=$(SHARD_VIEWS)/flow_shard.lef SHARD_LIB=$(SHARD_VIEWS)/flow_shard_slow.lib \
  SHARD_REPORT=$(SHARD_DIR)/final.rpt ENGINE_SDC=$(ROOT)/constraints/flow_engine.sdc FLOW_THREADS=$(ENGINE_THREADS) \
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

# Early shard abstract for CI
# Pins and outline are fixed at the shard's floorplan, so the abstract of its placed database serves the top's floorplan.
$(eval $(call content_sum,engine-abstract,flow/engine/abstract.tcl))
$(EARLY_VIEWS)/flow_shard.lef: $(SHARD_PLACED) $(SUM_DIR)/engine-abstract.md5 $(KIT_STAMP)
	@echo "== early shard abstract"
	$(call engine_session,abstract,abstract,SHARD_VIEWS=$(EARLY_VIEWS))
	@test -s $@

# Engine stages
# $(1) script, $(2) database written, $(3) database or views read, $(4) committed files read, $(5) extra environment
define engine_stage
$(eval $(call content_sum,engine-$(1),flow/engine/$(1).tcl $(4)))
$(ENGINE_DIR)/$(2): $(3) $(SUM_DIR)/engine-$(1).md5 $(KIT_STAMP)
	@echo "== engine stage $(1)"
	$$(call engine_session,$(1),$(1),$(5))
	@test -s $$@
endef

# The floorplan follows the netlist's content, so a change of the RTL that synthesis drops rebuilds nothing.
$(eval $(call content_sum,engine-netlist,$(patsubst $(ROOT)/%,%,$(ENGINE_NETLIST))))
$(SUM_DIR)/engine-netlist.md5: $(ENGINE_NETLIST)
$(eval $(call engine_stage,floorplan,2_1_floorplan.odb,$(SUM_DIR)/engine-netlist.md5 $(SHARD_VIEWS)/flow_shard.lef))
$(eval $(call engine_stage,shards,2_2_shards.odb,$(ENGINE_DIR)/2_1_floorplan.odb))
$(eval $(call engine_stage,pins,2_3_pins.odb,$(ENGINE_DIR)/2_2_shards.odb))
$(eval $(call engine_stage,pdn,2_4_pdn.odb,$(ENGINE_DIR)/2_3_pins.odb))
$(eval $(call engine_stage,scan,3_1_scan.odb,$(ENGINE_DIR)/2_4_pdn.odb,constraints/flow_engine.sdc))
$(eval $(call engine_stage,place,3_place.odb,$(ENGINE_DIR)/3_1_scan.odb $(SHARD_VIEWS)/flow_shard_slow.lib,\
  constraints/flow_engine.sdc))

# Engine clock trees, routing and fill
SHARD_FAST := $(SHARD_VIEWS)/flow_shard_fast.lib $(SHARD_DIR)/final.rpt
$(eval $(call engine_stage,cts,4_cts.odb,$(ENGINE_DIR)/3_place.odb $(SHARD_FAST),constraints/flow_engine.sdc flow/engine/libraries.tcl))
$(eval $(call engine_stage,grt,5_grt.odb,$(ENGINE_DIR)/4_cts.odb,constraints/flow_engine.sdc flow/engine/libraries.tcl))
# Detailed routing and its repair run with 14 threads, since the router's passes repeat exactly only at a fixed count.
ENGINE_ROUTE_THREADS := 14
$(eval $(call engine_stage,drt,6_1_route.odb,$(ENGINE_DIR)/5_grt.odb,constraints/flow_engine.sdc flow/engine/libraries.tcl,\
  FLOW_THREADS=$(ENGINE_ROUTE_THREADS)))
$(eval $(call engine_stage,drt_fix,6_route.odb,$(ENGINE_DIR)/6_1_route.odb,constraints/flow_engine.sdc flow/engine/libraries.tcl \
  flow/engine/reroute.tcl,FLOW_THREADS=$(ENGINE_ROUTE_THREADS)))
$(eval $(call engine_stage,extract,6_route.spef,$(ENGINE_DIR)/6_route.odb,flow/engine/libraries.tcl))
$(eval $(call engine_stage,eco,6_2_eco.odb,$(ENGINE_DIR)/6_route.odb $(ENGINE_DIR)/6_route.spef,constraints/flow_engine.sdc flow/engine/libraries.tcl \
  flow/engine/reroute.tcl flow/engine/split.tcl,FLOW_THREADS=$(ENGINE_ROUTE_THREADS)))
$(ENGINE_DIR)/6_2_eco.spef $(ENGINE_DIR)/logs/eco_rerouted.txt: $(ENGINE_DIR)/6_2_eco.odb ;
# The router's checker on the ECO's rerouted wires with every net regular, once on each of two gcell grids
ECO_CHECKS := $(ENGINE_DIR)/logs/eco_check_a.rpt $(ENGINE_DIR)/logs/eco_check_b.rpt
$(eval $(call content_sum,engine-eco_check,flow/engine/eco_check.tcl flow/engine/reroute.tcl))
$(ENGINE_DIR)/logs/eco_check_%.rpt: $(ENGINE_DIR)/6_2_eco.odb $(ENGINE_DIR)/logs/eco_rerouted.txt $(SUM_DIR)/engine-eco_check.md5 $(KIT_STAMP)
	@echo "== engine stage eco_check, grid $*"
	$(call engine_session,eco_check,eco_check_$*,CHECK_GRID=$*)
	@test -f $@
# The ECO's second pass routes in a session of its own (flow/engine/split.tcl says why).
$(eval $(call engine_stage,eco_fix,6_3_eco_fix.odb,$(ENGINE_DIR)/6_2_eco.odb $(ENGINE_DIR)/6_2_eco.spef $(ECO_CHECKS),\
  constraints/flow_engine.sdc flow/engine/libraries.tcl flow/engine/reroute.tcl flow/engine/split.tcl,\
  FLOW_THREADS=$(ENGINE_ROUTE_THREADS)))
$(eval $(call engine_stage,fill,7_fill.odb,$(ENGINE_DIR)/6_3_eco_fix.odb))
$(eval $(call engine_stage,final,final.odb,$(ENGINE_DIR)/7_fill.odb,constraints/flow_engine.sdc flow/engine/libraries.tcl))
$(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.v $(ENGINE_DIR)/final.spef $(ENGINE_DIR)/final.rpt: $(ENGINE_DIR)/final.odb ;

# Engine GDS with the shard's layout
$(eval $(call content_sum,engine-stream,flow/engine/stream.py))
$(ENGINE_DIR)/final.gds: $(ENGINE_DIR)/final.def $(SHARD_DIR)/final.gds $(SUM_DIR)/engine-stream.md5 $(KIT_STAMP)
	@echo "== engine GDS"
	set -o pipefail; cd $(ROOT) && env $(ENGINE_ENV) $(PYTHON_EXE) flow/engine/stream.py 2>&1 | tee $(ENGINE_DIR)/logs/stream.log
	@test -s $@

# Engine hand-off views, one session for each corner
ENGINE_HANDOFF := $(ENGINE_DIR)/views
$(eval $(call content_sum,engine-views,flow/engine/views.tcl flow/engine/libraries.tcl constraints/flow_engine.sdc))
define engine_view
$(ENGINE_HANDOFF)/flow_engine_$(1).lib: $(ENGINE_DIR)/final.odb $(SUM_DIR)/engine-views.md5 $(KIT_STAMP)
	@echo "== engine views, $(1) corner"
	$$(call engine_session,views,views_$(1),TIMING_VIEW=1 VIEW_CORNER=$(1))
	@test -s $$@
endef
$(eval $(call engine_view,slow))
$(eval $(call engine_view,typical))
$(eval $(call engine_view,fast))
$(ENGINE_HANDOFF)/flow_engine.lef: $(ENGINE_HANDOFF)/flow_engine_slow.lib ;

cts-engine: $(ENGINE_DIR)/4_cts.odb
route-engine: $(ENGINE_DIR)/6_3_eco_fix.odb
engine: $(ENGINE_DIR)/final.gds $(ENGINE_DIR)/routed.png \
  $(foreach corner,slow typical fast,$(ENGINE_HANDOFF)/flow_engine_$(corner).lib) $(ENGINE_HANDOFF)/flow_engine.lef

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

$(eval $(call content_sum,engine-routed-picture,flow/engine/routed_picture.py))
$(ENGINE_DIR)/routed.png: $(ENGINE_DIR)/final.gds $(SUM_DIR)/engine-routed-picture.md5
	@echo "== engine routed picture"
	cd $(ROOT) && env $(ENGINE_ENV) $(PYTHON_EXE) flow/engine/routed_picture.py
	@test -s $@

# Floorplan and scan targets of both placed levels
check-floorplan: $(SHARD_PLACED) $(ENGINE_DIR)/3_place.odb
	cd $(ROOT) && $(PYTHON_EXE) scripts/check_floorplan.py --shard $(SHARD_PLACED) --engine $(ENGINE_DIR)/3_place.odb

# The same targets in CI, on the shard after global placement and on the top's floorplan with its chains
check-floorplan-ci:
	$(MAKE) --no-print-directory SHARD_PLACED=$(SHARD_DIR)/5_place.odb SHARD_VIEWS=$(EARLY_VIEWS) $(ENGINE_DIR)/3_1_scan.odb
	cd $(ROOT) && $(PYTHON_EXE) scripts/check_floorplan.py --shard $(SHARD_DIR)/5_place.odb --engine $(ENGINE_DIR)/3_1_scan.odb
