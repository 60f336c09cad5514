# ==============================================================
# Makefile  Build, flow and check targets of the prach block
# ==============================================================

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME     ?= /opt/orfs/flow
BUILD         := build
PLATFORM_DIR  := $(BUILD)/platform/asap7
FLOW_WORK     := $(abspath $(BUILD)/flow)
FLOW_VARIANT  ?= base
RESULTS       := $(FLOW_WORK)/results/asap7/prach/$(FLOW_VARIANT)
REPORTS       := $(FLOW_WORK)/reports/asap7/prach/$(FLOW_VARIANT)
LOGS          := $(FLOW_WORK)/logs/asap7/prach/$(FLOW_VARIANT)

export TMPDIR := /tmp

# The platform sets DONT_USE_CELLS with '=', so additions must come
# from the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  $(ORFS_ARGS)

RTL        := $(sort $(wildcard rtl/*.sv))
FLOW_SDC   := constraints/prach_flow.sdc

# Hook scripts are not prerequisites in the flow's own make, so a hook
# that is newer than the stage result it feeds removes that result.
SYNTH_HOOKS     := flow/scan_swap.tcl
FLOORPLAN_HOOKS := flow/config.mk flow/floorplan.tcl
MACRO_HOOKS     := flow/macro_place.tcl
PDN_HOOKS       := flow/pdn.tcl
PLACE_HOOKS     := flow/scan_stitch.tcl flow/pins.tcl

define drop_stale
	@for hook in $(2); do \
	  if [ -e $(RESULTS)/$(1) ] && [ $$hook -nt $(RESULTS)/$(1) ]; then \
	    echo "$$hook is newer than $(1): running again from that step"; \
	    rm -f $(RESULTS)/$(1); \
	  fi; \
	done
endef

.PHONY: all platform synth floorplan place check-floorplan check-shape \
        test-check-shape test-check-floorplan clean-flow

all: place

# --------------------------------------------------------------
# Technology set-up
# --------------------------------------------------------------

platform: $(PLATFORM_DIR)/.built

$(PLATFORM_DIR)/.built: scripts/setup_platform.sh
	scripts/setup_platform.sh $(PLATFORM_DIR)
	scripts/check_shape.py $(PLATFORM_DIR)
	touch $@

# --------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------

synth: platform
	@if [ -e $(RESULTS)/1_2_yosys.sdc ] && [ $(FLOW_SDC) -nt $(RESULTS)/1_2_yosys.sdc ]; then \
	  echo "$(FLOW_SDC) changed: new copy for the flow"; \
	  cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc; \
	fi
	$(call drop_stale,1_synth.odb,$(SYNTH_HOOKS))
	$(ORFS) synth

floorplan: synth
	$(call drop_stale,2_1_floorplan.odb,$(FLOORPLAN_HOOKS))
	$(call drop_stale,2_2_floorplan_macro.odb,$(MACRO_HOOKS))
	$(call drop_stale,2_4_floorplan_pdn.odb,$(PDN_HOOKS))
	$(ORFS) floorplan

place: floorplan
	$(call drop_stale,3_1_place_gp_skip_io.odb,$(PLACE_HOOKS))
	$(ORFS) place

clean-flow:
	rm -rf $(FLOW_WORK)/results/asap7/prach/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/prach/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/prach/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/prach/$(FLOW_VARIANT)

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

# The placed database and the flow's own settings
PLACED_ODB ?= $(firstword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/3_3_place_gp.odb))

check-floorplan:
	PRACH_ODB="$(PLACED_ODB)" \
	PRACH_OUTLINE="$(REPORTS)/2_0_outline.rpt" \
	PRACH_REPORT="$(REPORTS)/check_floorplan.rpt" \
	PRACH_SETTINGS="$$($(ORFS) print-MAX_ROUTING_LAYER print-MIN_ROUTING_LAYER print-IO_PLACER_H print-IO_PLACER_V)" \
	openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl

check-shape: platform
	scripts/check_shape.py $(PLATFORM_DIR) $(wildcard $(RESULTS)/1_2_yosys.v $(RESULTS)/*.odb)

# Each check must fail on a planted fault
test-check-shape: platform
	mkdir -p $(BUILD)/tests
	printf 'module planted (input clk);\n  fakeram_256x128 macro (.clk(clk));\nendmodule\n' > $(BUILD)/tests/planted.v
	@if scripts/check_shape.py $(PLATFORM_DIR) $(BUILD)/tests/planted.v; then \
	  echo "test-check-shape: FAIL, the planted 256x128 macro was not found"; exit 1; \
	else \
	  echo "test-check-shape: PASS, the planted 256x128 macro was found"; \
	fi

test-check-floorplan:
	@if PRACH_ODB=$(BUILD)/tests/missing.odb PRACH_OUTLINE="$(REPORTS)/2_0_outline.rpt" PRACH_SETTINGS="" \
	    openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl; then \
	  echo "test-check-floorplan: FAIL, a missing database passed"; exit 1; \
	else \
	  echo "test-check-floorplan: PASS, a missing database failed"; \
	fi
