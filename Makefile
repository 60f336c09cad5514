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

# The flow's make is not safe in parallel (a stage's SDC has no rule of
# its own), so it runs with one job even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  $(ORFS_ARGS)

RTL        := $(sort $(wildcard rtl/*.sv))
FLOW_SDC   := constraints/prach_flow.sdc

# The flow's own make compares dates, and a fresh checkout dates every
# source anew. scripts/stage_stamps.py keeps a stage whose inputs have
# the content they had when it ran, and drops it and the later stages
# otherwise.
STAMPS := scripts/stage_stamps.py

.PHONY: all platform synth floorplan place cts grt route eco finish check-floorplan check-shape \
        test-check-shape test-check-floorplan clean-flow

all: place

# Own checks and hand-off views
include mk/checks.mk
include mk/handoff.mk
include mk/eco.mk
include mk/eco_trial.mk

# --------------------------------------------------------------
# Technology set-up
# --------------------------------------------------------------

platform:
	@if [ "$$(sha256sum scripts/setup_platform.sh | cut -d' ' -f1)" != "$$(cat $(PLATFORM_DIR)/.built 2>/dev/null)" ]; then \
	  scripts/setup_platform.sh $(PLATFORM_DIR); \
	  scripts/check_shape.py $(PLATFORM_DIR); \
	  sha256sum scripts/setup_platform.sh | cut -d' ' -f1 > $(PLATFORM_DIR)/.built; \
	fi

# --------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------

synth: platform
	$(STAMPS) check $(RESULTS)
	$(ORFS) synth
	$(STAMPS) record $(RESULTS)

floorplan: synth
	$(STAMPS) check $(RESULTS)
	$(ORFS) floorplan
	$(STAMPS) record $(RESULTS)

place: floorplan
	$(STAMPS) check $(RESULTS)
	$(ORFS) place
	$(STAMPS) record $(RESULTS)

cts: place
	$(STAMPS) check $(RESULTS)
	$(ORFS) cts
	$(STAMPS) record $(RESULTS)

grt: cts
	$(STAMPS) check $(RESULTS)
	$(ORFS) grt
	$(STAMPS) record $(RESULTS)

route: grt
	$(STAMPS) check $(RESULTS)
	$(ORFS) route
	$(STAMPS) record $(RESULTS)

# The timing ECO reads the routed database before the final stage's copy
# of it and writes that copy anew. Its parasitics come from a session of
# their own, since extraction drops the router's patches.
eco: route
	$(STAMPS) check $(RESULTS)
	@if [ ! -f $(RESULTS)/5_4_eco.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco; \
	fi
	test -f $(RESULTS)/5_4_eco.odb
	$(STAMPS) record $(RESULTS)

finish: eco
	$(STAMPS) check $(RESULTS)
	$(ORFS) finish
	$(STAMPS) record $(RESULTS)

clean-flow:
	rm -rf $(FLOW_WORK)/results/asap7/prach/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/prach/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/prach/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/prach/$(FLOW_VARIANT)

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

# The placed database and the flow's own settings
PLACED_ODB ?= $(firstword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/3_3_place_gp.odb))
OUTLINE_RPT ?= $(REPORTS)/2_0_outline.rpt

check-floorplan:
	PRACH_ODB="$(PLACED_ODB)" \
	PRACH_OUTLINE="$(OUTLINE_RPT)" \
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

# --------------------------------------------------------------
# Model, cases and unit benches
# --------------------------------------------------------------

.PHONY: test-model test-cases test-unit picture picture-routed report-risks signoff signoff-base signoff-function signoff-early \
        ci ci-function ci-flow

SIGNOFF      := signoff
SIGNOFF_JOBS ?= 4

test-model:
	python3 -m unittest model.test_model

# The committed cases must be what the generator writes now
test-cases:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --output $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases
	@echo "test-cases: committed cases equal the generator's"

test-unit:
	$(MAKE) -C tests/unit/ifft
	$(MAKE) -C tests/unit/front all
	$(MAKE) -C tests/unit/back all
	$(MAKE) -C tests/unit/ctrl all

# --------------------------------------------------------------
# Sign-off runs
# --------------------------------------------------------------

signoff-function:
	$(SIGNOFF) run signoff/prach.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/function -j $(SIGNOFF_JOBS)

# The whole sign-off: the flow to GDS, the hand-off views, the sign-off
# command and the project's own checks. The command runs beside the
# checks, every check runs even after a failure, and the target fails
# if any of them did.
OWN_CHECKS := check-shape check-floorplan check-cells check-clocks check-scan check-reset-x check-idle-power \
              check-read-latency

# Release 1.0 first, then the 1.1 ECO on its database
signoff:
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

signoff-base: finish
	$(MAKE) handoff
	$(MAKE) picture-routed
	$(MAKE) report-risks
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(SIGNOFF) run signoff/prach.toml --out $(BUILD)/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff/full.log 2>&1 & run=$$!; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) $$check > $(BUILD)/signoff/$$check.log 2>&1; then \
	    echo "signoff: $$check passed"; \
	  else \
	    echo "signoff: $$check FAILED, see $(BUILD)/signoff/$$check.log"; status=1; \
	  fi; \
	done; \
	wait $$run || status=1; \
	cat $(BUILD)/signoff/full.log; \
	exit $$status

signoff-early: place
	$(SIGNOFF) run signoff/prach.toml --early $(RESULTS)/3_place.odb \
	  --out $(BUILD)/signoff/early -j $(SIGNOFF_JOBS)

# The requirements' known risks on the final database: bin-buffer and
# delay-line macro paths and the root gates' enables, slow corner
report-risks: finish
	RISKS_ODB=$(RESULTS)/6_final.odb RISKS_SPEF=$(RESULTS)/6_final.spef \
	RISKS_LIBS="$$($(ORFS) print-SLOW_LIB_FILES)" RISKS_SDC=constraints/prach_func.sdc \
	RISKS_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	  openroad -exit -no_init -no_splash -threads 2 scripts/report_risks.tcl > $(REPORTS)/risks.rpt
	cat $(REPORTS)/risks.rpt

# --------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------

picture: place
	rm -f $(REPORTS)/placed.png
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_PNG=$(abspath $(REPORTS))/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# The flow's final report draws the routed layout itself, with every
# layer and the pins, which the batch GUI here does not.
picture-routed: finish
	test -s $(REPORTS)/final_routing.webp.png
	cp $(REPORTS)/final_routing.webp.png $(REPORTS)/routed.png

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------

# The functional checks and the flow through placement run side by
# side; the early sign-off and the floorplan check need the placement.
# The flow's metric reports took 9 of its 26 minutes to a placed
# database and are left out here; the design it builds is the same.
ci: platform
	$(MAKE) -j2 --output-sync=target ci-function ci-flow
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) check-shape

ci-function: test-model test-cases test-check-shape test-check-floorplan check-reset-x test-check-reset-x \
             test-handoff-views
	$(MAKE) test-unit
	$(MAKE) signoff-function
	$(MAKE) ci-eco

ci-flow:
	$(MAKE) place ORFS_ARGS="NUM_CORES=8 SKIP_REPORT_METRICS=1"
