# ==============================================================
# handoff.mk  Hand-off views of the prach block
# ==============================================================

# The views come from the final database by default. Another stage can
# stand in while the layout is not finished, for example
#   make handoff HANDOFF_ODB=.../4_cts.odb HANDOFF_GDS=... HANDOFF_SPEF=... \
#     HANDOFF_PARASITICS=placement
# A placed or clock-tree database has no wires to extract, so its
# timing models take placement estimates.
HANDOFF_DIR        ?= $(BUILD)/handoff
HANDOFF_ODB        ?= $(RESULTS)/6_final.odb
HANDOFF_GDS        ?= $(RESULTS)/6_final.gds
HANDOFF_SPEF       ?= $(RESULTS)/6_final.spef
HANDOFF_PARASITICS ?= extract
HANDOFF_JOBS       ?= 4

# The manifest names the run and the commit of the checkout that wrote
# the views. The caller gives the run, for example HANDOFF_RUN=r08.
HANDOFF_RUN        ?= $(shell git describe --tags --always 2>/dev/null)
HANDOFF_COMMIT      = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain 2>/dev/null),-dirty)
HANDOFF_MANIFEST   := $(HANDOFF_DIR)/MANIFEST

# KLayout's Python module reads the GDS for the check
HANDOFF_PYTHON     ?= $(or $(PYTHON_EXE),python3)

# --------------------------------------------------------------
# Grades and views
# --------------------------------------------------------------

# The one layout is sold at two grades, each with Liberty and SDC
# views of its own. The 1.0625 GHz grade keeps the names of release 1.1.
HANDOFF_GRADES            := prach prach_1200
HANDOFF_PERIOD_prach      := 941
HANDOFF_PERIOD_prach_1200 := 833
HANDOFF_SPEED_prach       := 1.0625 GHz
HANDOFF_SPEED_prach_1200  := 1.2 GHz

# Clock periods (ps) that the SDC views of each mode must give
HANDOFF_CLOCKS_func  = clk $(HANDOFF_PERIOD_$(1)) hclk 4000
HANDOFF_CLOCKS_shift = clk 10000 hclk 10000

# Liberty views by grade, mode and corner, for example
# prach_1200_shift_fast.lib with the library prach_top_1200_shift_fast
HANDOFF_CORNERS    := slow typical fast
liberty_files       = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)_$(corner).lib)
HANDOFF_LIBERTY    := $(foreach grade,$(HANDOFF_GRADES),$(call liberty_files,$(grade)) $(call liberty_files,$(grade)_shift))

# SDC views by grade and mode, each named after its mode file
HANDOFF_MODES      := func shift
HANDOFF_SDC_VIEWS  := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(grade)_$(mode)))
HANDOFF_SDC        := $(HANDOFF_SDC_VIEWS:%=$(HANDOFF_DIR)/%.sdc)

HANDOFF_FILES      := $(HANDOFF_DIR)/prach.gds $(HANDOFF_DIR)/prach.lef $(HANDOFF_LIBERTY) \
                      $(HANDOFF_DIR)/prach.v $(HANDOFF_DIR)/prach.scandef $(HANDOFF_DIR)/prach.spef \
                      $(HANDOFF_SDC) $(HANDOFF_DIR)/setup_platform.sh

# The flow's library lists of each corner. The macros have only a
# typical view, which every corner takes.
HANDOFF_LIBS_slow    := SLOW_LIB_FILES
HANDOFF_LIBS_typical := TC_NLDM_LIB_FILES ADDITIONAL_LIBS
HANDOFF_LIBS_fast    := FAST_LIB_FILES

HANDOFF_SESSION = openroad -exit -no_init -no_splash -threads 1
HANDOFF_LOG     = $(HANDOFF_DIR)/logs

.PHONY: handoff handoff-views handoff-check handoff-check-sta handoff-check-openroad \
        $(HANDOFF_SDC_VIEWS:%=handoff-check-%) test-handoff-check test-handoff-views test-handoff-faults \
        test-handoff-sdc compare-lef test-compare-lef

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------

# The views are written side by side, each session on one thread
HANDOFF_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# A manifest is written only for views that passed the check
handoff: platform
	rm -f $(HANDOFF_MANIFEST)
	$(HANDOFF_MAKE) -j$(HANDOFF_JOBS) handoff-views
	$(HANDOFF_MAKE) handoff-check
	$(HANDOFF_MAKE) $(HANDOFF_MANIFEST)

handoff-views: $(HANDOFF_FILES)

# Every view is written again when its source changes, including a
# switch to another database or parasitics mode.
HANDOFF_SOURCE := $(abspath $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SPEF)) $(HANDOFF_PARASITICS)

$(HANDOFF_DIR)/.source: handoff-source-changed
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOG)
	echo '$(HANDOFF_SOURCE)' | cmp -s - $@ || echo '$(HANDOFF_SOURCE)' > $@

.PHONY: handoff-source-changed

$(HANDOFF_DIR)/prach.gds: $(HANDOFF_GDS) $(HANDOFF_DIR)/.source
	cp $< $@.partial
	mv $@.partial $@

$(HANDOFF_DIR)/prach.spef: $(HANDOFF_SPEF) $(HANDOFF_DIR)/.source
	cp $< $@.partial
	mv $@.partial $@

$(HANDOFF_DIR)/prach.lef $(HANDOFF_DIR)/prach.v &: $(HANDOFF_ODB) $(HANDOFF_DIR)/.source scripts/handoff_abstract.tcl
	PRACH_ODB=$(HANDOFF_ODB) PRACH_LEF=$(HANDOFF_DIR)/prach.lef PRACH_NETLIST=$(HANDOFF_DIR)/prach.v \
	  $(HANDOFF_SESSION) scripts/handoff_abstract.tcl 2>&1 | tee $(HANDOFF_LOG)/abstract.log

$(HANDOFF_DIR)/prach.scandef: $(HANDOFF_ODB) $(HANDOFF_DIR)/.source scripts/handoff_scan.tcl
	PRACH_ODB=$(HANDOFF_ODB) PRACH_SCANDEF=$@ \
	  $(HANDOFF_SESSION) scripts/handoff_scan.tcl 2>&1 | tee $(HANDOFF_LOG)/scan.log

# One session for each grade, mode and corner, with only that corner's
# libraries. Every view has a library name of its own, so that the
# chip can read every grade and mode of a corner side by side. The
# rules are static, because a pattern prach_%.lib would also take
# prach_1200_slow.lib with the stem 1200_slow.
liberty_view = PRACH_LIBS="$$($(ORFS) $(addprefix print-,$(HANDOFF_LIBS_$*)))" \
	  PRACH_ODB=$(HANDOFF_ODB) PRACH_CORNER=$* PRACH_SDC=$(1) \
	  PRACH_LIBRARY=$(patsubst prach%,prach_top%,$(basename $(@F))) \
	  PRACH_PARASITICS=$(HANDOFF_PARASITICS) PRACH_LIBERTY=$@ PRACH_WORK=$(HANDOFF_DIR)/work \
	  PRACH_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PRACH_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	  $(HANDOFF_SESSION) scripts/handoff_liberty.tcl 2>&1 | tee $(HANDOFF_LOG)/liberty_$(basename $(@F)).log

HANDOFF_LIBERTY_SOURCE := $(HANDOFF_ODB) $(HANDOFF_DIR)/.source scripts/handoff_liberty.tcl \
                          constraints/prach_flow.sdc constraints/prach_floor.sdc

$(call liberty_files,prach): $(HANDOFF_DIR)/prach_%.lib: $(HANDOFF_LIBERTY_SOURCE) \
                             constraints/prach_view.sdc constraints/prach_func.sdc
	$(call liberty_view,constraints/prach_view.sdc)

$(call liberty_files,prach_shift): $(HANDOFF_DIR)/prach_shift_%.lib: $(HANDOFF_LIBERTY_SOURCE) \
                                   constraints/prach_view_shift.sdc constraints/prach_shift.sdc
	$(call liberty_view,constraints/prach_view_shift.sdc)

$(call liberty_files,prach_1200): $(HANDOFF_DIR)/prach_1200_%.lib: $(HANDOFF_LIBERTY_SOURCE) \
                                  constraints/prach_1200_view.sdc constraints/prach_1200_func.sdc
	$(call liberty_view,constraints/prach_1200_view.sdc)

$(call liberty_files,prach_1200_shift): $(HANDOFF_DIR)/prach_1200_shift_%.lib: $(HANDOFF_LIBERTY_SOURCE) \
                                        constraints/prach_1200_view_shift.sdc constraints/prach_1200_shift.sdc
	$(call liberty_view,constraints/prach_1200_view_shift.sdc)

# One session for each grade and mode, at the slow corner. The mode
# file is read as the flow reads it once the tree is built, so that
# at_mean_arrival names a reference register for each port delay, and
# write_sdc writes the result without the sign-off installation.
sdc_design = PRACH_LIBS="$$($(ORFS) $(addprefix print-,$(HANDOFF_LIBS_slow)))" PRACH_ODB=$(HANDOFF_ODB) \
	  PRACH_PARASITICS=$(HANDOFF_PARASITICS) PRACH_SET_RC=$(PLATFORM_DIR)/setRC.tcl

# Mode, grade and label of an SDC view, for example prach_1200_func
# gives func, prach_1200 and "SDC 1200 func"
sdc_mode  = $(lastword $(subst _, ,$(1)))
sdc_grade = $(patsubst %_$(call sdc_mode,$(1)),%,$(1))
sdc_view  = PRACH_MODE=$(call sdc_mode,$(1)) PRACH_LABEL="SDC $(subst _, ,$(patsubst prach_%,%,$(1)))" \
	  PRACH_SPEED="$(HANDOFF_SPEED_$(call sdc_grade,$(1)))" PRACH_PERIOD=$(HANDOFF_PERIOD_$(call sdc_grade,$(1))) \
	  PRACH_CLOCKS="$(call HANDOFF_CLOCKS_$(call sdc_mode,$(1)),$(call sdc_grade,$(1)))" \
	  PRACH_FIGURES=$(HANDOFF_DIR)/work/$(1).figures

$(HANDOFF_SDC): $(HANDOFF_DIR)/%.sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_DIR)/.source scripts/handoff_sdc.tcl \
                                      constraints/%.sdc constraints/prach_flow.sdc constraints/prach_floor.sdc
	PRACH_STEP=write $(call sdc_view,$*) PRACH_SDC=constraints/$*.sdc PRACH_HANDOFF_SDC=$@ \
	PRACH_WORK=$(HANDOFF_DIR)/work PRACH_SPEF=$(HANDOFF_SPEF) \
	$(sdc_design) $(HANDOFF_SESSION) scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOG)/sdc_$*.log

$(HANDOFF_DIR)/setup_platform.sh: scripts/setup_platform.sh $(HANDOFF_DIR)/.source
	cp -p $< $@

# --------------------------------------------------------------
# Manifest
# --------------------------------------------------------------

$(HANDOFF_DIR)/.release: handoff-source-changed
	mkdir -p $(HANDOFF_DIR)
	release='$(HANDOFF_RUN) $(HANDOFF_COMMIT)'; \
	echo "$$release" | cmp -s - $@ || echo "$$release" > $@

$(HANDOFF_MANIFEST): $(HANDOFF_FILES) $(HANDOFF_DIR)/.release $(HANDOFF_DIR)/.source scripts/handoff_manifest.sh
	scripts/handoff_manifest.sh $@ $(HANDOFF_DIR)/.release $(HANDOFF_DIR)/.source $(HANDOFF_FILES)

# --------------------------------------------------------------
# Check
# --------------------------------------------------------------

# The Liberty views are read alone in OpenSTA and held, with the
# abstract and the GDS, to the netlist's ports. OpenROAD then reads the
# abstract and the scan definition against the database. Each SDC view
# is read in a fresh session on the database and the SPEF view, and
# must give the slack that its mode file gave at every port and its
# grade's clocks and core-period bounds. The checks run side by side.
HANDOFF_NAMES := $(notdir $(HANDOFF_FILES))

check_views = PRACH_HANDOFF=$(1) PRACH_FILES="$(HANDOFF_NAMES)" PRACH_PYTHON=$(HANDOFF_PYTHON) \
	  sta -no_init -no_splash -exit scripts/handoff_check.tcl

check_sdc = PRACH_STEP=check $(call sdc_view,$(1)) PRACH_HANDOFF_SDC=$(2) PRACH_WORK=$(3) \
	  PRACH_SPEF=$(HANDOFF_DIR)/prach.spef $(sdc_design) $(HANDOFF_SESSION) scripts/handoff_sdc.tcl

handoff-check:
	$(HANDOFF_MAKE) -j$(HANDOFF_JOBS) --output-sync=target handoff-check-sta handoff-check-openroad \
	  $(HANDOFF_SDC_VIEWS:%=handoff-check-%)
	@ls -l $(HANDOFF_FILES)

handoff-check-sta:
	$(call check_views,$(HANDOFF_DIR)) 2>&1 | tee $(HANDOFF_LOG)/check_sta.log

handoff-check-openroad:
	PRACH_HANDOFF=$(HANDOFF_DIR) PRACH_FILES="$(HANDOFF_NAMES)" PRACH_PYTHON=$(HANDOFF_PYTHON) PRACH_ODB=$(HANDOFF_ODB) \
	  $(HANDOFF_SESSION) scripts/handoff_check.tcl 2>&1 | tee $(HANDOFF_LOG)/check_openroad.log

$(HANDOFF_SDC_VIEWS:%=handoff-check-%): handoff-check-%:
	$(call check_sdc,$*,$(HANDOFF_DIR)/$*.sdc,$(HANDOFF_DIR)/work) 2>&1 | tee $(HANDOFF_LOG)/check_sdc_$*.log

# --------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------

# Each fault is planted in a copy of a set of views, and the check
# must fail on it with the line that names the fault. The views are
# the block's own (test-handoff-check) or small ones written for the
# test (test-handoff-views), which need no database.
HANDOFF_TESTS ?= $(BUILD)/handoff-tests
FAULT_VIEWS   ?= $(HANDOFF_DIR)

plant_view = rm -rf $(HANDOFF_TESTS)/$(1) && \
	  $(HANDOFF_PYTHON) tests/handoff/plant_view_fault.py $(1) $(FAULT_VIEWS) $(HANDOFF_TESTS)/$(1) > $(HANDOFF_TESTS)/$(1).plant.log 2>&1 \
	  || { cat $(HANDOFF_TESTS)/$(1).plant.log; exit 1; }
expect_view_failure = $(call plant_view,$(1)); \
	$(call expect_failure,$(call check_views,$(HANDOFF_TESTS)/$(1)),$(HANDOFF_TESTS)/$(1).log,$(2),$(3))

test-handoff-faults:
	mkdir -p $(HANDOFF_TESTS)
	@$(call expect_view_failure,liberty_truncated,a Liberty view cut in half,'^FAIL  Liberty fast ')
	@$(call expect_view_failure,liberty_pin_renamed,a Liberty view with one pin renamed,'^FAIL  Liberty typical pins .*rpt_vld')
	@$(call expect_view_failure,liberty_direction_flipped,a Liberty view with one direction flipped,'^FAIL  Liberty fast pins .*rpt_valid')
	@$(call expect_view_failure,liberty_shift_direction_flipped,a shift Liberty view with one direction flipped,'^FAIL  Liberty shift typical pins .*rpt_valid')
	@$(call expect_view_failure,liberty_1200_direction_flipped,a 1.2 GHz Liberty view with one direction flipped,'^FAIL  Liberty 1200 fast pins .*rpt_valid')
	@$(call expect_view_failure,liberty_1200_shift_pin_renamed,a 1.2 GHz shift Liberty view with one pin renamed,'^FAIL  Liberty 1200 shift slow pins .*rpt_vld')
	@$(call expect_view_failure,liberty_1200_other_grade,a 1.2 GHz Liberty view holding the 1.0625 GHz library,'^FAIL  Liberty 1200 typical .*prach_top_1200_typical')
	@$(call expect_view_failure,liberty_1200_missing,a missing 1.2 GHz Liberty view,'^FAIL  every view written .*prach_1200_shift_fast.lib')
	@$(call expect_view_failure,lef_pin_renamed,an abstract with one pin renamed,'^FAIL  LEF pins .*rpt_vld')
	@$(call expect_view_failure,lef_direction_flipped,an abstract with one direction flipped,'^FAIL  LEF pins .*rpt_valid')
	@$(call expect_view_failure,netlist_pin_renamed,a netlist with one port renamed,'^FAIL  LEF pins .*rpt_vld')
	@$(call expect_view_failure,netlist_direction_flipped,a netlist with one direction flipped,'^FAIL  Liberty slow pins .*rpt_valid')
	@$(call expect_view_failure,netlist_undeclared,a netlist port without a direction,'^FAIL  netlist ports .*no direction')
	@$(call expect_view_failure,lef_outline,an abstract one site wider than the GDS,'^FAIL  outline of LEF against GDS')
	@$(call expect_view_failure,gds_outline,a GDS one site wider than the abstract,'^FAIL  outline of LEF against GDS')
	@$(call expect_view_failure,lef_truncated,an abstract cut in half,'^FAIL  LEF read')
	@$(call expect_view_failure,gds_truncated,a GDS cut in half,'^FAIL  GDS read')
	@$(call expect_view_failure,lef_missing,a missing abstract,'^FAIL  every view written .*prach.lef')

test-handoff-check: handoff-views
	$(HANDOFF_MAKE) test-handoff-faults FAULT_VIEWS=$(HANDOFF_DIR)
	$(HANDOFF_MAKE) test-handoff-sdc

# The SDC check against copies of the block's SDC views: a functional
# view that sources the sign-off installation, one cut in half and one
# with an ingest input budget 1 ps longer, the 1.2 GHz functional view
# with an ingest input budget 1 ps longer, and the 1.0625 GHz shift
# view given as the 1.2 GHz one, which differs in its core-period bounds
SDC_TESTS := $(HANDOFF_TESTS)/sdc

expect_sdc_failure = $(call expect_failure,$(call check_sdc,$(1),$(SDC_TESTS)/$(2).sdc,$(SDC_TESTS)/work), \
	  $(SDC_TESTS)/$(2).log,$(3),$(4))

test-handoff-sdc: $(HANDOFF_SDC) $(HANDOFF_DIR)/prach.spef
	rm -rf $(SDC_TESTS)
	mkdir -p $(SDC_TESTS)
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_DIR)/prach_func.sdc; } > $(SDC_TESTS)/signoff.sdc
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/prach_func.sdc) / 2 )) $(HANDOFF_DIR)/prach_func.sdc > $(SDC_TESTS)/truncated.sdc
	sed '0,/^set_input_delay 376\.000 /s//set_input_delay 377.000 /' $(HANDOFF_DIR)/prach_func.sdc > $(SDC_TESTS)/budget.sdc
	grep -q '^set_input_delay 377\.000 ' $(SDC_TESTS)/budget.sdc || { echo "$@: no 376 ps input delay to change"; exit 1; }
	sed '0,/^set_input_delay 333\.000 /s//set_input_delay 334.000 /' $(HANDOFF_DIR)/prach_1200_func.sdc > $(SDC_TESTS)/budget_1200.sdc
	grep -q '^set_input_delay 334\.000 ' $(SDC_TESTS)/budget_1200.sdc || { echo "$@: no 333 ps input delay to change"; exit 1; }
	cp $(HANDOFF_DIR)/prach_shift.sdc $(SDC_TESTS)/other_grade.sdc
	@$(call expect_sdc_failure,prach_func,signoff,an SDC that sources the sign-off installation,'^FAIL  SDC func stands alone')
	@$(call expect_sdc_failure,prach_func,truncated,an SDC cut in half,'^FAIL  SDC func read')
	@$(call expect_sdc_failure,prach_func,budget,an SDC with one input budget 1 ps longer,'^FAIL  SDC func timing')
	@$(call expect_sdc_failure,prach_1200_func,budget_1200,a 1.2 GHz SDC with one input budget 1 ps longer,'^FAIL  SDC 1200 func timing')
	@$(call expect_sdc_failure,prach_1200_shift,other_grade,the 1.0625 GHz shift SDC given as the 1.2 GHz one,'^FAIL  SDC 1200 shift grade .*941')

# Small views of a few ports in the flow's formats, with no database
test-handoff-views:
	rm -rf $(HANDOFF_TESTS)
	mkdir -p $(HANDOFF_TESTS)
	$(HANDOFF_PYTHON) tests/handoff/write_views.py $(HANDOFF_TESTS)/views
	$(call check_views,$(HANDOFF_TESTS)/views) > $(HANDOFF_TESTS)/views.log 2>&1 \
	  || { cat $(HANDOFF_TESTS)/views.log; echo "$@: FAIL, the check failed on consistent views"; exit 1; }
	@echo "$@: PASS, the check passed on consistent views"
	$(HANDOFF_MAKE) test-handoff-faults FAULT_VIEWS=$(HANDOFF_TESTS)/views

# --------------------------------------------------------------
# Abstract against a reference
# --------------------------------------------------------------

# Outline, pins in order and obstructions of two abstracts, for example
#   make compare-lef REFERENCE_LEF=build/release11/prach.lef
REFERENCE_LEF ?=
COMPARE_LEF   ?= $(HANDOFF_DIR)/prach.lef

compare-lef:
	@test -n "$(REFERENCE_LEF)" || { echo "compare_lef: FAIL  no reference LEF, give REFERENCE_LEF=..."; exit 1; }
	python3 scripts/compare_lef.py $(REFERENCE_LEF) $(COMPARE_LEF)

# The comparison of an abstract against itself, and against a copy
# with one pin moved by a track, a missing file and a copy without
# pins. The abstract is a small one written for the test, which needs
# no database, or LEF_TEST_BASE, any abstract named prach.lef.
LEF_TESTS     ?= $(BUILD)/compare-lef-tests
LEF_TEST_BASE ?= $(LEF_TESTS)/views/prach.lef

expect_lef_failure = $(call expect_failure,python3 scripts/compare_lef.py $(LEF_TEST_BASE) $(1),$(LEF_TESTS)/$(2).log,$(3),$(4))

test-compare-lef:
	rm -rf $(LEF_TESTS)
	mkdir -p $(LEF_TESTS)
	$(HANDOFF_PYTHON) tests/handoff/write_views.py $(LEF_TESTS)/views > $(LEF_TESTS)/plant.log
	python3 tests/handoff/plant_view_fault.py lef_pin_moved $(dir $(LEF_TEST_BASE)) $(LEF_TESTS)/pin_moved >> $(LEF_TESTS)/plant.log
	python3 tests/handoff/plant_view_fault.py lef_no_pins $(dir $(LEF_TEST_BASE)) $(LEF_TESTS)/no_pins >> $(LEF_TESTS)/plant.log
	python3 scripts/compare_lef.py $(LEF_TEST_BASE) $(LEF_TEST_BASE) > $(LEF_TESTS)/same.log 2>&1 \
	  || { cat $(LEF_TESTS)/same.log; echo "$@: FAIL, the comparison failed on an abstract against itself"; exit 1; }
	@echo "$@: PASS, the comparison passed on an abstract against itself"
	@$(call expect_lef_failure,$(LEF_TESTS)/pin_moved/prach.lef,pin_moved,an abstract with one pin moved by a track,'^compare_lef: FAIL .*pin rpt_valid')
	@$(call expect_lef_failure,$(LEF_TESTS)/missing.lef,missing,a missing abstract,'^compare_lef: FAIL .*cannot read')
	@$(call expect_lef_failure,$(LEF_TESTS)/no_pins/prach.lef,no_pins,an abstract without pins,'^compare_lef: FAIL .*no pins')
