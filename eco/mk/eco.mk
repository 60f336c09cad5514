# ==============================================================
# eco.mk  Release 1.1 as a functional ECO on the 1.0 layout
# ==============================================================

.PHONY: eco-tree eco-synth

ECO_VARIANT := eco11
ECO_DIR     := $(BUILD)/eco
ECO_TREE    := $(ECO_DIR)/tree
ECO_RESULTS := $(FLOW_WORK)/results/asap7/prach/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/prach/$(ECO_VARIANT)
ECO_LOGS    := $(FLOW_WORK)/logs/asap7/prach/$(ECO_VARIANT)
BASE_RESULTS := $(FLOW_WORK)/results/asap7/prach/base

ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath eco/config.mk) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  $(ORFS_ARGS)

# A stage runs again only when its inputs' content changed: each one
# records the digest of its inputs, the previous stage's included.
eco_digest = cat $(1) | sha256sum | cut -d' ' -f1
eco_stale  = [ "$$($(call eco_digest,$(2)))" != "$$(cat $(ECO_RESULTS)/.stamp_$(1) 2>/dev/null)" ] \
             || [ ! -f $(ECO_RESULTS)/.stamp_$(1) ]
eco_record = $(call eco_digest,$(2)) > $(ECO_RESULTS)/.stamp_$(1)

# --------------------------------------------------------------
# Patched copy
# --------------------------------------------------------------

# The copy is made afresh each time; later stages compare content.
eco-tree:
	rm -rf $(ECO_TREE).new
	mkdir -p $(ECO_TREE).new
	cp -r rtl tb model tests doc design.json $(ECO_TREE).new/
	patch -d $(ECO_TREE).new -p1 --quiet --no-backup-if-mismatch < eco/rtl.patch
	if [ -s eco/test.patch ]; then \
	  patch -d $(ECO_TREE).new -p1 --quiet --no-backup-if-mismatch < eco/test.patch; fi
	rm -rf $(ECO_TREE)
	mv $(ECO_TREE).new $(ECO_TREE)

# --------------------------------------------------------------
# Synthesis with the 1.0 settings
# --------------------------------------------------------------

ECO_SYNTH_INPUTS = $(ECO_TREE)/rtl/*.sv flow/config.mk flow/scan_swap.tcl eco/config.mk \
                   constraints/prach_flow.sdc scripts/setup_platform.sh

eco-synth: eco-tree platform
	stamp=$$(cat $(ECO_SYNTH_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$stamp" != "$$(cat $(ECO_RESULTS)/.stamp_synth 2>/dev/null)" ] || [ ! -f $(ECO_RESULTS)/1_2_yosys.v ]; then \
	  rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS); \
	  $(ECO_ORFS) synth; \
	  echo $$stamp > $(ECO_RESULTS)/.stamp_synth; \
	fi

# --------------------------------------------------------------
# Functional patch, register by register
# --------------------------------------------------------------

.PHONY: eco-patch eco-apply

ECO_PATCH := $(ECO_DIR)/patch.json

PATCH_INPUTS = $(BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v $(BASE_RESULTS)/6_final.v eco/find_patch.py

eco-patch: eco-synth finish
	if $(call eco_stale,patch,$(PATCH_INPUTS)) || [ ! -f $(ECO_PATCH) ]; then \
	  python3 eco/find_patch.py $(BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
	    $(BASE_RESULTS)/6_final.v $(PLATFORM_DIR)/lef $(PLATFORM_DIR)/lib/NLDM $(ECO_PATCH) $(ECO_DIR)/patch.rpt; \
	  $(call eco_record,patch,$(PATCH_INPUTS)); \
	fi

# The patch goes into a copy of the 1.0 routed database
APPLY_INPUTS = $(ECO_RESULTS)/.stamp_patch $(ECO_PATCH) $(BASE_RESULTS)/6_final.def eco/eco_apply.tcl

eco-apply: eco-patch
	if $(call eco_stale,apply,$(APPLY_INPUTS)) || [ ! -f $(ECO_RESULTS)/5_eco_placed.odb ]; then \
	  cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb && \
	  cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc && \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_apply.tcl) \
	    RUN_LOG_NAME_STEM=5_eco_apply && \
	  test -f $(ECO_RESULTS)/5_eco_placed.odb && \
	  $(call eco_record,apply,$(APPLY_INPUTS)); \
	fi

# --------------------------------------------------------------
# Routing, extraction, repair and the final stage
# --------------------------------------------------------------

.PHONY: eco-route eco-repair eco-finish

ROUTE_INPUTS  = $(ECO_RESULTS)/.stamp_apply eco/eco_route.tcl eco/route_changed.tcl eco/route_scratch.tcl
REPAIR_INPUTS = $(ECO_RESULTS)/.stamp_route eco/eco_extract.tcl eco/eco_repair.tcl constraints/prach_floor.sdc
FINISH_INPUTS = $(ECO_RESULTS)/.stamp_repair flow/final_rc.tcl flow/route.mk

eco-route: eco-apply
	if $(call eco_stale,route,$(ROUTE_INPUTS)) || [ ! -f $(ECO_RESULTS)/5_eco_routed.odb ]; then \
	  rm -f $(ECO_RESULTS)/5_eco_routed.odb && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_route.tcl) RUN_LOG_NAME_STEM=5_eco_route && \
	  test -f $(ECO_RESULTS)/5_eco_routed.odb && \
	  $(call eco_record,route,$(ROUTE_INPUTS)); \
	fi

eco-repair: eco-route
	if $(call eco_stale,repair,$(REPAIR_INPUTS)) || [ ! -f $(ECO_RESULTS)/5_route.odb ]; then \
	  rm -f $(ECO_RESULTS)/5_route.odb && \
	  ECO_EXTRACT_DB=5_eco_routed.odb ECO_EXTRACT_SPEF=5_eco_routed.spef \
	    $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_extract.tcl) RUN_LOG_NAME_STEM=5_eco_extract && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_repair.tcl) RUN_LOG_NAME_STEM=5_eco_repair && \
	  test -f $(ECO_RESULTS)/5_route.odb && \
	  $(call eco_record,repair,$(REPAIR_INPUTS)); \
	fi

eco-finish: eco-repair
	if $(call eco_stale,finish,$(FINISH_INPUTS)) || [ ! -f $(ECO_RESULTS)/6_final.gds ]; then \
	  rm -f $(ECO_RESULTS)/6_* && \
	  $(ECO_ORFS) do-finish && \
	  $(ECO_ORFS) do-gds && \
	  test -f $(ECO_RESULTS)/6_final.gds && \
	  $(call eco_record,finish,$(FINISH_INPUTS)); \
	fi

# --------------------------------------------------------------
# Project checks on the ECO database
# --------------------------------------------------------------

.PHONY: eco-checks

ECO_CHECKS := check-shape check-floorplan check-cells check-clocks check-scan check-reset-x check-idle-power \
              check-read-latency

# The checks of 1.0, on the ECO's results, the patched RTL and its
# bench; the floorplan check reads the final database, since the ECO
# has no placement stage of its own, and the 1.0 outline report, since
# the ECO keeps the outline
ECO_CHECK_ARGS = FLOW_VARIANT=$(ECO_VARIANT) CHECKS=$(BUILD)/checks_eco DESIGN_FILE=eco/design.json \
                 PROBES_FILE=$(ECO_TREE)/tb/prach_probes.sv RESET_X_RTL=$(ECO_TREE)/rtl \
                 PLACED_ODB=$(ECO_RESULTS)/6_final.odb \
                 OUTLINE_RPT=$(FLOW_WORK)/reports/asap7/prach/base/2_0_outline.rpt

eco-checks:
	mkdir -p $(BUILD)/signoff_eco
	status=0; \
	for check in $(ECO_CHECKS); do \
	  if $(MAKE) $$check $(ECO_CHECK_ARGS) > $(BUILD)/signoff_eco/$$check.log 2>&1; then \
	    echo "eco-checks: $$check passed"; \
	  else \
	    echo "eco-checks: $$check FAILED, see $(BUILD)/signoff_eco/$$check.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# --------------------------------------------------------------
# Sign-off of release 1.1
# --------------------------------------------------------------

.PHONY: eco-frozen signoff-eco

ECO_FROZEN := signoff/prach_eco.frozen.toml

# The committed exceptions must be those that the ECO stages wrote
eco-frozen:
	python3 eco/frozen_except.py $(ECO_RESULTS)/5_eco_changes.txt $(ECO_RESULTS)/5_eco_repair.txt \
	  $(ECO_DIR)/frozen.toml
	diff $(ECO_DIR)/frozen.toml $(ECO_FROZEN) \
	  || { echo "eco-frozen: $(ECO_FROZEN) differs from what the ECO wrote, see $(ECO_DIR)/frozen.toml"; exit 1; }

signoff-eco: eco-finish
	$(MAKE) eco-frozen
	$(MAKE) handoff FLOW_VARIANT=$(ECO_VARIANT) HANDOFF_DIR=$(BUILD)/handoff_eco
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(SIGNOFF) run signoff/prach_eco.toml --out $(BUILD)/signoff/eco -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff/eco.log 2>&1 & run=$$!; \
	$(MAKE) eco-checks || status=1; \
	wait $$run || status=1; \
	cat $(BUILD)/signoff/eco.log; \
	exit $$status

# --------------------------------------------------------------
# Continuous integration of the patched copy
# --------------------------------------------------------------

.PHONY: ci-eco eco-probe-run test-eco-floor-probe test-eco-fold-assert

# The detectors' fold assertion stops a bench run in a copy of the
# patched RTL whose fold starts two cycles late, so that the short
# format's first window test reads the limit while it is folded in.
# The run is check-reset-x's latency case on that copy.
FOLD_PLANT := $(BUILD)/checks_eco/tests/fold_late_rtl

test-eco-fold-assert: eco-tree
	rm -rf $(FOLD_PLANT)
	mkdir -p $(FOLD_PLANT)
	cp $(ECO_TREE)/rtl/*.sv $(FOLD_PLANT)/
	sed -i -e 's/^\( *\)fold_1 <= start;/\1fold_1 <= late_1;\n\1late_1 <= late_0;\n\1late_0 <= start;/' \
	  -e 's/^\( *\)logic        fold_1;/&\n\1logic        late_0;\n\1logic        late_1;/' $(FOLD_PLANT)/peak_detector.sv
	grep -q 'late_0 <= start;' $(FOLD_PLANT)/peak_detector.sv
	$(call expect_failure,$(MAKE) --no-print-directory check-reset-x RESET_X_RTL=$(FOLD_PLANT) \
	  RESET_X_WORK=$(FOLD_PLANT)_run,$(FOLD_PLANT).log,RTL whose floor fold starts two cycles late,'reads the limit while the floor is folded in')

# One probe run of the patched bench, the workload, on the RTL in
# PROBE_RTL
PROBE_FILES = tb/ahb_master.sv tb/ingest_driver.sv tb/report_monitor.sv tb/prach_tb.sv tb/prach_probes.sv

eco-probe-run: eco-tree
	rm -rf $(PROBE_WORK)
	mkdir -p $(PROBE_WORK)
	cd $(ECO_TREE) && timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module prach_tb \
	  -j 4 --Mdir $(abspath $(PROBE_WORK))/obj $(PROBE_FILES) $(sort $(wildcard $(abspath $(PROBE_RTL))/*.sv)) \
	  tb/models/*.v > $(abspath $(PROBE_WORK))/build.log 2>&1 \
	  || { tail -n 20 $(PROBE_WORK)/build.log; echo "eco-probe-run: FAIL the bench did not build"; exit 1; }
	cd $(ECO_TREE) && timeout 600 $(abspath $(PROBE_WORK))/obj/Vprach_tb +test=workload +probes +cases=tests/cases \
	  +period_ns=0.941 > $(abspath $(PROBE_WORK))/run.log 2>&1 \
	  || { tail -n 20 $(PROBE_WORK)/run.log; echo "eco-probe-run: FAIL the run stopped"; exit 1; }
	grep '^ERROR' $(PROBE_WORK)/run.log | head -n 5
	grep -q '^BENCH PASS' $(PROBE_WORK)/run.log || { echo "eco-probe-run: FAIL"; exit 1; }
	echo "eco-probe-run: PASS"

# The floor probe stops a workload run on a copy whose short detector
# sees its FLOOR change in the first fold cycle
FLOOR_PLANT := $(BUILD)/checks_eco/tests/floor_moving_rtl

test-eco-floor-probe: eco-tree
	rm -rf $(FLOOR_PLANT)
	mkdir -p $(FLOOR_PLANT)
	cp $(ECO_TREE)/rtl/*.sv $(FLOOR_PLANT)/
	sed -i "s/^\( *\.detection_floor *\)(short_floor),/\1(short_floor ^ {31'd0, short_detector.fold_1}),/" \
	  $(FLOOR_PLANT)/prach_top.sv
	grep -q 'short_floor ^' $(FLOOR_PLANT)/prach_top.sv
	$(call expect_failure,$(MAKE) --no-print-directory eco-probe-run PROBE_RTL=$(FLOOR_PLANT) \
	  PROBE_WORK=$(FLOOR_PLANT)_run,$(FLOOR_PLANT).log,RTL whose short FLOOR moves in the fold,'FLOOR moved from')

# The patches apply, the model and cases of the copy pass, and its
# design file and bench pass sign-off's design and bench checks
ci-eco: eco-tree test-eco-fold-assert test-eco-floor-probe
	cd $(ECO_TREE) && python3 -m unittest model.test_model
	rm -rf $(ECO_DIR)/cases
	cd $(ECO_TREE) && python3 model/gen_cases.py --output $(abspath $(ECO_DIR))/cases
	diff -r $(ECO_TREE)/tests/cases $(ECO_DIR)/cases
	$(SIGNOFF) run signoff/prach_eco.toml --only design,bench --out $(BUILD)/signoff/eco_function -j $(SIGNOFF_JOBS)
