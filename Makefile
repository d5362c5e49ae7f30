# Flow engine build
SHELL := /bin/bash
export ROOT := $(CURDIR)
export BUILD := $(CURDIR)/build

.PHONY: all kit model ci signoff views

all: views

include flow/flow.mk
include flow/engine.mk
include flow/checks.mk
include flow/scan.mk
include flow/handoff.mk

# protocol models, outside CI
model:
	bash scripts/run_models.sh

# continuous integration
ci:
	bash scripts/ci.sh

# hand-off views of both levels
views: shard engine handoff-flow_shard handoff-flow_engine

# every level from a clean checkout to GDS, then sign-off and the project's checks
signoff:
	bash scripts/signoff.sh

# shard through global placement, as CI takes it
.PHONY: place-shard-global
place-shard-global: $(SHARD_DIR)/5_place.odb

# four-state reset check in Icarus
.PHONY: four-state
four-state:
	bash scripts/four_state.sh
