# Engine sources
ENGINE_PACKAGES = rtl/flow_pkg.sv rtl/flow_h3_pkg.sv
ENGINE_SOURCES = $(ENGINE_PACKAGES) \
  $(filter-out $(ENGINE_PACKAGES),$(patsubst $(PROJECT_ROOT)/%,%,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))))
