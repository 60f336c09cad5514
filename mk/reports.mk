# ==============================================================
# reports.mk  Drop and shift-mode path reports
# ==============================================================

.PHONY: report-drop report-shift-paths test-report-drop test-report-shift-paths

REPORT_THREADS := 4
REPORT_TESTS   := $(BUILD)/tests/reports

# --------------------------------------------------------------
# Worst nodes of the flow's vectorless drop
# --------------------------------------------------------------

# The final report runs with the stage's own constraints, every corner
# of the flow and the supply-only layers' resistance from its hook.
DROP_ODB  ?= $(RESULTS)/6_final.odb
DROP_SPEF ?= $(RESULTS)/6_final.spef
DROP_SDC  ?= $(RESULTS)/6_final.sdc
DROP_WORK ?= $(BUILD)/drop/$(FLOW_VARIANT)
DROP_RPT  ?= $(REPORTS)/drop.rpt

# Database, work folder and report. The subshell keeps a failure
# inside the test's own condition.
drop_run = (mkdir -p $(dir $(3)) $(2) && \
	DROP_ODB=$(1) DROP_SPEF=$(DROP_SPEF) DROP_SDC=$(DROP_SDC) DROP_WORK=$(2) \
	DROP_LIBS="$$($(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES)" \
	DROP_NETS="$$($(ORFS) print-PWR_NETS_VOLTAGES print-GND_NETS_VOLTAGES)" \
	DROP_SET_RC="$(PLATFORM_DIR)/setRC.tcl $$($(ORFS) print-PRE_FINAL_REPORT_TCL | cut -d: -f2)" \
	timeout 1800 openroad -exit -no_init -no_splash -threads $(REPORT_THREADS) scripts/report_drop.tcl \
	> $(3) 2>&1 || { tail -n 5 $(3); exit 1; })

report-drop:
	$(call drop_run,$(DROP_ODB),$(DROP_WORK),$(DROP_RPT))
	sed -n '/^Summary/,$$p' $(DROP_RPT)

# A missing database
test-report-drop:
	mkdir -p $(REPORT_TESTS)
	@$(call expect_failure,$(call drop_run,$(REPORT_TESTS)/missing.odb,$(REPORT_TESTS)/drop,$(REPORT_TESTS)/drop.rpt), \
	  $(REPORT_TESTS)/drop_missing.log,a missing database,'report_drop: FAIL cannot read $(REPORT_TESTS)/missing.odb')

# --------------------------------------------------------------
# Worst setup paths in scan shift
# --------------------------------------------------------------

# The ECO's change lists, where the database has them, mark its cells
# on the worst path.
SHIFT_ODB     ?= $(RESULTS)/6_final.odb
SHIFT_SPEF    ?= $(RESULTS)/6_final.spef
SHIFT_SDC     ?= constraints/$(GRADE)_shift.sdc
SHIFT_CHANGES ?= $(wildcard $(RESULTS)/5_eco_changes.txt $(RESULTS)/5_eco_repair.txt)
SHIFT_RPT     ?= $(REPORTS)/shift_paths_$(GRADE).rpt

# Parasitics and report, in a subshell as above
shift_run = (mkdir -p $(dir $(2)) && \
	SHIFT_ODB=$(SHIFT_ODB) SHIFT_SPEF=$(1) SHIFT_SDC=$(SHIFT_SDC) SHIFT_CHANGES="$(SHIFT_CHANGES)" \
	SHIFT_LIBS="$$($(ORFS) print-SLOW_LIB_FILES)" SHIFT_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	timeout 1800 openroad -exit -no_init -no_splash -threads $(REPORT_THREADS) scripts/report_shift_paths.tcl \
	> $(2) 2>&1 || { tail -n 5 $(2); exit 1; })

report-shift-paths:
	$(call shift_run,$(SHIFT_SPEF),$(SHIFT_RPT))
	sed -n '/^Worst slack by path group/,/^Launch is/p;/^Summary/,$$p' $(SHIFT_RPT)

# A missing SPEF
test-report-shift-paths:
	mkdir -p $(REPORT_TESTS)
	@$(call expect_failure,$(call shift_run,$(REPORT_TESTS)/missing.spef,$(REPORT_TESTS)/shift.rpt), \
	  $(REPORT_TESTS)/shift_missing.log,a missing SPEF,'report_shift_paths: FAIL cannot read $(REPORT_TESTS)/missing.spef')
