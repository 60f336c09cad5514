# ==============================================================
# eco_trial.mk  Hold-buffer insertion trial on the 1.0 layout
# ==============================================================

.PHONY: eco-trial

ECO_TRIAL         := $(BUILD)/eco/trial
ECO_TRIAL_BASE    := $(FLOW_WORK)/results/asap7/prach/base
ECO_TRIAL_TARGET  ?= 12
# Four threads leave room for other jobs; the router's memory is about
# the same on eight (the insertion trial's run record)
ECO_TRIAL_THREADS ?= 4

ECO_TRIAL_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(ECO_TRIAL))/flow \
  FLOW_VARIANT=ecotrial \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  NUM_CORES=$(ECO_TRIAL_THREADS)

# The trial reads the 1.0 results and writes only below its own folder
eco-trial: platform
	for file in 5_3_fillcell.odb 5_route.sdc 5_4_eco_input.spef; do \
	  test -f $(ECO_TRIAL_BASE)/$$file || { echo "$(ECO_TRIAL_BASE)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(ECO_TRIAL)
	mkdir -p $(ECO_TRIAL)
	PRACH_ECO_BASE=$(ECO_TRIAL_BASE) PRACH_ECO_OUT=$(abspath $(ECO_TRIAL)) \
	PRACH_ECO_HOLD_TARGET=$(ECO_TRIAL_TARGET) \
	  /usr/bin/time -v -o $(ECO_TRIAL)/insertion_trial.time \
	  $(ECO_TRIAL_ORFS) run RUN_SCRIPT=$(abspath eco/insertion_trial.tcl) RUN_LOG_NAME_STEM=insertion_trial
	test -f $(ECO_TRIAL)/trial.odb
	sed 's#^odb   = .*#odb   = "$(ECO_TRIAL)/trial.odb"#' signoff/prach.toml > $(ECO_TRIAL)/trial.toml
	grep -q '^odb .*trial.odb' $(ECO_TRIAL)/trial.toml
	signoff run $(ECO_TRIAL)/trial.toml --only routing --out $(ECO_TRIAL)/signoff
