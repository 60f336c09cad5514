# ==============================================================
# checks.mk  Project checks beside the sign-off command
# ==============================================================

.PHONY: checks test-checks cell-models \
        check-scan check-idle-power check-read-latency check-cells check-clocks check-reset-x \
        test-check-scan test-check-idle-power test-check-read-latency test-check-cells test-check-clocks \
        test-check-reset-x

# Each grade checks the one database at its own clock, in a folder of
# its own so that both can run side by side
GRADE         ?= prach
GRADE_DESIGN  := $(if $(filter prach_1200,$(GRADE)),design_1200.json,design.json)
CHECKS        := $(BUILD)/checks/$(GRADE)
CHECK_THREADS := 3
CHECK_TESTS   := $(CHECKS)/tests
CHECK_LIBS    := $(PLATFORM_DIR)/lib/NLDM
CHECK_MACROS  := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
CHECK_SDC     := constraints/$(GRADE)_func.sdc

FINAL_ODB     := $(RESULTS)/6_final.odb
FINAL_SPEF    := $(RESULTS)/6_final.spef
FINAL_NETLIST := $(RESULTS)/6_final.v

# Liberty of one corner (SS, TT or FF) for the cell flavours that the
# flow uses; the macros have only their typical view
cell_libs   = $(foreach vt,LVT SLVT,$(wildcard $(CHECK_LIBS)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))
corner_libs = $(call cell_libs,$(1)) $(foreach macro,$(CHECK_MACROS),$(CHECK_LIBS)/$(macro).lib)

# A test passes when its check fails on the planted input and says why
expect_failure = if $(1) > $(2) 2>&1; then \
	  echo "$@: FAIL, the check passed on $(3)"; exit 1; \
	elif ! grep -q -- $(4) $(2); then \
	  echo "$@: FAIL, the check failed on $(3) for another reason, see $(2)"; exit 1; \
	else \
	  echo "$@: PASS, the check failed on $(3)"; \
	fi

checks: check-scan check-idle-power check-read-latency check-cells check-clocks check-reset-x

test-checks: test-check-scan test-check-idle-power test-check-read-latency test-check-cells test-check-clocks \
             test-check-reset-x

# --------------------------------------------------------------
# Cell models from the kit's Liberty
# --------------------------------------------------------------

# Yosys turns each cell's functions into a module. It skips the clock
# gates, whose model is tb/models/ICGx2_ASAP7_75t_L.v, and the taps,
# fillers and decaps, which get empty modules. The file is replaced
# only when its content changes, so that the netlist benches are not
# rebuilt.
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v

cell-models: platform
	mkdir -p $(dir $(CELL_MODELS))
	yosys -q -p "$(foreach lib,$(call cell_libs,TT),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(CELL_MODELS).new"
	grep -h '^MACRO \(TAPCELL\|FILLER\|DECAP\)' $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef \
	  | awk '{ print "module " $$2 "; endmodule" }' >> $(CELL_MODELS).new
	grep -q '^module SDFHx1_ASAP7_75t_L' $(CELL_MODELS).new
	if cmp -s $(CELL_MODELS).new $(CELL_MODELS); then rm $(CELL_MODELS).new; else mv $(CELL_MODELS).new $(CELL_MODELS); fi

# --------------------------------------------------------------
# Scan shift through every chain
# --------------------------------------------------------------

# The chains are traced in the database, which gives each one's
# length and inversion, and the netlist is then shifted in Icarus with
# both clocks running and scan_en high. A fault planted in a copy of
# the netlist shows against the database's chains.
SCAN_ODB     ?= $(FINAL_ODB)
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_WORK    ?= $(CHECKS)/scan

check-scan: cell-models
	rm -rf $(SCAN_WORK)
	mkdir -p $(SCAN_WORK)
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_WORK)/chains.hex \
	  timeout 900 openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_scan.tcl > $(SCAN_WORK)/chains.log 2>&1 \
	  || { cat $(SCAN_WORK)/chains.log; exit 1; }
	tail -n 1 $(SCAN_WORK)/chains.log
	test -r $(SCAN_NETLIST) || { echo "check-scan: FAIL cannot read $(SCAN_NETLIST)"; exit 1; }
	timeout 900 iverilog -g2012 -s scan_tb -o $(SCAN_WORK)/scan_sim \
	  -Pscan_tb.CHAINS=$$(grep -c . $(SCAN_WORK)/chains.hex) -Pscan_tb.CHAIN_FILE='"$(SCAN_WORK)/chains.hex"' \
	  tests/scan/scan_tb.sv $(CELL_MODELS) tb/models/*.v $(SCAN_NETLIST) > $(SCAN_WORK)/build.log 2>&1 \
	  || { tail -n 20 $(SCAN_WORK)/build.log; echo "check-scan: FAIL the shift bench did not build"; exit 1; }
	timeout 1800 vvp -n $(SCAN_WORK)/scan_sim > $(SCAN_WORK)/shift.log 2>&1 \
	  || { tail -n 20 $(SCAN_WORK)/shift.log; echo "check-scan: FAIL the shift run stopped"; exit 1; }
	grep -v ' 0 wrong$$' $(SCAN_WORK)/shift.log | grep '^chain' || true
	grep -q '^SCAN PASS ' $(SCAN_WORK)/shift.log || { grep '^SCAN' $(SCAN_WORK)/shift.log; echo "check-scan: FAIL"; exit 1; }
	echo "check-scan: PASS $$(grep '^SCAN PASS' $(SCAN_WORK)/shift.log)"

# One SI left open, then two SI connections exchanged
test-check-scan: cell-models
	mkdir -p $(CHECK_TESTS)
	python3 tests/scan/plant_scan_fault.py cut $(SCAN_NETLIST) $(CHECK_TESTS)/scan_cut.v
	python3 tests/scan/plant_scan_fault.py swap $(SCAN_NETLIST) $(CHECK_TESTS)/scan_swap.v
	$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan SCAN_NETLIST=$(CHECK_TESTS)/scan_cut.v \
	  SCAN_WORK=$(CHECK_TESTS)/scan_cut,$(CHECK_TESTS)/scan_cut.log,a netlist with an open SI,'^SCAN FAIL')
	$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan SCAN_NETLIST=$(CHECK_TESTS)/scan_swap.v \
	  SCAN_WORK=$(CHECK_TESTS)/scan_swap,$(CHECK_TESTS)/scan_swap.log,a netlist with two SI exchanged,'^SCAN FAIL')

# --------------------------------------------------------------
# Idle over sustained standard-cell power
# --------------------------------------------------------------

# The bench's workload run on the netlist gives the activity of its
# idle and sustained windows, and OpenROAD takes the power of each at
# the typical corner with the extracted parasitics.
POWER_ODB     ?= $(FINAL_ODB)
POWER_SPEF    ?= $(FINAL_SPEF)
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_WORK    ?= $(CHECKS)/power

check-idle-power: cell-models
	POWER_NETLIST=$(POWER_NETLIST) POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) \
	POWER_LIBS="$(call corner_libs,TT)" POWER_SDC=$(CHECK_SDC) POWER_WORK=$(POWER_WORK) \
	CELL_MODELS=$(CELL_MODELS) CHECK_THREADS=$(CHECK_THREADS) DESIGN_FILE=$(GRADE_DESIGN) \
	  scripts/check_idle_power.sh

# The idle window given the sustained window's activity, then a
# missing SPEF. Both reuse the activity of the last check-idle-power.
test-check-idle-power: platform
	mkdir -p $(CHECK_TESTS)/power
	$(call expect_failure,POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_LIBS="$(call corner_libs,TT)" \
	  POWER_SDC=$(CHECK_SDC) POWER_WORK=$(CHECK_TESTS)/power POWER_SCOPE=TOP/prach_tb/dut \
	  POWER_IDLE_SAIF=$(POWER_WORK)/busy.saif POWER_BUSY_SAIF=$(POWER_WORK)/busy.saif \
	  timeout 1800 openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_idle_power.tcl, \
	  $(CHECK_TESTS)/power_same.log,the same activity in both windows,'idle standard-cell power is 100.0%')
	$(call expect_failure,POWER_ODB=$(POWER_ODB) POWER_SPEF=$(CHECK_TESTS)/missing.spef POWER_LIBS="$(call corner_libs,TT)" \
	  POWER_SDC=$(CHECK_SDC) POWER_WORK=$(CHECK_TESTS)/power POWER_SCOPE=TOP/prach_tb/dut \
	  POWER_IDLE_SAIF=$(POWER_WORK)/idle.saif POWER_BUSY_SAIF=$(POWER_WORK)/busy.saif \
	  timeout 1800 openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_idle_power.tcl, \
	  $(CHECK_TESTS)/power_missing.log,a missing SPEF,'cannot read $(CHECK_TESTS)/missing.spef')

# --------------------------------------------------------------
# Macro read latency on the RTL and the netlist
# --------------------------------------------------------------

# The probe bench's workload runs in Verilator on the RTL and on the
# netlist, which binds the gate and latency probes to the kit's clock
# gate and the macro models by module name. Every macro role must be
# timed on both, with the RTL's max latency on the netlist.
LATENCY_NETLIST        ?= $(FINAL_NETLIST)
LATENCY_MODELS         ?= tb/models
LATENCY_NETLIST_MODELS ?= $(LATENCY_MODELS)
LATENCY_WORK           ?= $(CHECKS)/read_latency

check-read-latency: cell-models
	LATENCY_NETLIST=$(LATENCY_NETLIST) LATENCY_MODELS=$(LATENCY_MODELS) LATENCY_NETLIST_MODELS=$(LATENCY_NETLIST_MODELS) \
	LATENCY_WORK=$(LATENCY_WORK) CELL_MODELS=$(CELL_MODELS) CHECK_THREADS=$(CHECK_THREADS) DESIGN_FILE=$(GRADE_DESIGN) \
	  scripts/check_read_latency.sh

# The netlist's 128x64 register files get one more output register,
# then the netlist is missing
test-check-read-latency: cell-models
	rm -rf $(CHECK_TESTS)/latency_models
	mkdir -p $(CHECK_TESTS)/latency_models
	cp tb/models/*.v $(CHECK_TESTS)/latency_models/
	sed -i -e 's/rdata_out <=/rdata_early <=/' -e 's/^  integer i;/  integer i;\n  reg [63:0] rdata_early;/' \
	  -e 's/^endmodule/  always @(posedge rclk)\n    rdata_out <= rdata_early;\n\nendmodule/' \
	  $(CHECK_TESTS)/latency_models/fakeregfile_128x64.v
	grep -q '^    rdata_out <= rdata_early;' $(CHECK_TESTS)/latency_models/fakeregfile_128x64.v
	$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-read-latency \
	  LATENCY_NETLIST=$(LATENCY_NETLIST) LATENCY_NETLIST_MODELS=$(CHECK_TESTS)/latency_models \
	  LATENCY_WORK=$(CHECK_TESTS)/read_latency,$(CHECK_TESTS)/latency_register.log,a netlist whose 128x64 register files read in two cycles, \
	  'delay_lines max latency is 2 cycles on the netlist against 1 on the RTL')
	$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-read-latency \
	  LATENCY_NETLIST=$(CHECK_TESTS)/missing.v LATENCY_WORK=$(CHECK_TESTS)/read_latency,$(CHECK_TESTS)/latency_missing.log,a missing netlist, \
	  'cannot read $(CHECK_TESTS)/missing.v')

# --------------------------------------------------------------
# SLVT share of the cells
# --------------------------------------------------------------

CELLS_ODB ?= $(FINAL_ODB)

check-cells:
	CELLS_ODB=$(CELLS_ODB) timeout 900 openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_cells.tcl

# Every second LVT cell that has an SLVT twin is swapped to it
test-check-cells:
	mkdir -p $(CHECK_TESTS)
	printf '%s\n' \
	  'read_db $(CELLS_ODB)' \
	  'set count 0' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {![regsub {_ASAP7_75t_L$$} [[$$inst getMaster] getName] {_ASAP7_75t_SL} twin]} continue' \
	  '  set master [[ord::get_db] findMaster $$twin]' \
	  '  if {$$master ne "NULL" && [incr count] % 2} { $$inst swapMaster $$master }' \
	  '}' \
	  'write_db $(CHECK_TESTS)/slvt.odb' > $(CHECK_TESTS)/plant_slvt.tcl
	timeout 900 openroad -exit -no_init -threads $(CHECK_THREADS) $(CHECK_TESTS)/plant_slvt.tcl > $(CHECK_TESTS)/plant_slvt.log 2>&1
	$(call expect_failure,CELLS_ODB=$(CHECK_TESTS)/slvt.odb timeout 900 openroad -exit -no_init scripts/check_cells.tcl, \
	  $(CHECK_TESTS)/cells_slvt.log,a database with half its cells SLVT,'check_cells: FAIL SLVT')
	$(call expect_failure,CELLS_ODB=$(CHECK_TESTS)/missing.odb timeout 900 openroad -exit -no_init scripts/check_cells.tcl, \
	  $(CHECK_TESTS)/cells_missing.log,a missing database,'cannot read')

# --------------------------------------------------------------
# Clock arrival at port registers and macros
# --------------------------------------------------------------

# One session a corner, each with its own Liberty and the extracted
# parasitics
CLOCKS_ODB  ?= $(FINAL_ODB)
CLOCKS_SPEF ?= $(FINAL_SPEF)
CLOCKS_WORK ?= $(CHECKS)/clocks

check-clocks: platform
	mkdir -p $(CLOCKS_WORK)
	status=0; \
	for corner in slow:SS typical:TT fast:FF; do \
	  name=$${corner%%:*}; \
	  case $${corner#*:} in \
	    SS) libs="$(call corner_libs,SS)" ;; \
	    TT) libs="$(call corner_libs,TT)" ;; \
	    FF) libs="$(call corner_libs,FF)" ;; \
	  esac; \
	  CLOCKS_ODB=$(CLOCKS_ODB) CLOCKS_SPEF=$(CLOCKS_SPEF) CLOCKS_CORNER=$$name CLOCKS_LIBS="$$libs" CLOCKS_SDC=$(CHECK_SDC) \
	    timeout 1800 openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_clocks.tcl \
	    2>&1 | grep -v STA-1212 | tee $(CLOCKS_WORK)/$$name.log || true; \
	  grep -q "^check_clocks: PASS $$name$$" $(CLOCKS_WORK)/$$name.log || status=1; \
	done; \
	exit $$status

# The clock pin of one macro is disconnected
test-check-clocks: platform
	mkdir -p $(CHECK_TESTS)
	printf '%s\n' \
	  'read_db $(CLOCKS_ODB)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set iterm [$$inst findITerm clk]' \
	  '  if {![[$$inst getMaster] isBlock] || $$iterm eq "NULL"} continue' \
	  '  $$iterm disconnect' \
	  '  puts "disconnected [$$inst getName]/clk"' \
	  '  break' \
	  '}' \
	  'write_db $(CHECK_TESTS)/macro_clock.odb' > $(CHECK_TESTS)/plant_macro_clock.tcl
	timeout 900 openroad -exit -no_init -threads $(CHECK_THREADS) $(CHECK_TESTS)/plant_macro_clock.tcl \
	  > $(CHECK_TESTS)/plant_macro_clock.log 2>&1
	$(call expect_failure,CLOCKS_ODB=$(CHECK_TESTS)/macro_clock.odb CLOCKS_SPEF=$(CLOCKS_SPEF) CLOCKS_CORNER=typical \
	  CLOCKS_LIBS="$(call corner_libs,TT)" CLOCKS_SDC=$(CHECK_SDC) \
	  timeout 1800 openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_clocks.tcl, \
	  $(CHECK_TESTS)/clocks_macro.log,a macro with its clock pin open,'unclocked macro clock pins')

# --------------------------------------------------------------
# Control outputs known after reset, four-state
# --------------------------------------------------------------

# The top-level smoke bench in Icarus checks in_l_ready, in_s_ready,
# rpt_valid, ahb_hreadyout and ahb_hresp for unknowns four cycles
# after both resets end, then runs the latency case to its end.
RESET_X_RTL  ?= rtl
RESET_X_WORK ?= $(CHECKS)/reset_x

check-reset-x:
	rm -rf $(RESET_X_WORK)
	mkdir -p $(RESET_X_WORK)
	timeout 600 iverilog -g2012 -s top_smoke_tb -o $(RESET_X_WORK)/smoke tests/unit/ctrl/top_smoke_tb.sv \
	  $(sort $(wildcard $(RESET_X_RTL)/*.sv)) $(wildcard tb/models/*.v) > $(RESET_X_WORK)/build.log 2>&1 \
	  || { tail -n 20 $(RESET_X_WORK)/build.log; echo "check-reset-x: FAIL the bench did not build"; exit 1; }
	timeout 900 vvp -n $(RESET_X_WORK)/smoke +case=latency > $(RESET_X_WORK)/run.log 2>&1 \
	  || { tail -n 20 $(RESET_X_WORK)/run.log; echo "check-reset-x: FAIL the run stopped"; exit 1; }
	grep -q '^case latency: ' $(RESET_X_WORK)/run.log || { echo "check-reset-x: FAIL the case was not loaded"; exit 1; }
	python3 tests/unit/ctrl/check_log.py $(RESET_X_WORK)/run.log || { echo "check-reset-x: FAIL"; exit 1; }
	echo "check-reset-x: PASS no control output unknown after reset"

# The report FIFO's count loses its reset in a copy of the RTL
test-check-reset-x:
	rm -rf $(CHECK_TESTS)/reset_x_rtl
	mkdir -p $(CHECK_TESTS)/reset_x_rtl
	cp rtl/*.sv $(CHECK_TESTS)/reset_x_rtl/
	sed -i "/^ *count *<= 5'd0;/d" $(CHECK_TESTS)/reset_x_rtl/report_fifo.sv
	! cmp -s rtl/report_fifo.sv $(CHECK_TESTS)/reset_x_rtl/report_fifo.sv
	$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-x RESET_X_RTL=$(CHECK_TESTS)/reset_x_rtl \
	  RESET_X_WORK=$(CHECK_TESTS)/reset_x,$(CHECK_TESTS)/reset_x.log,RTL whose report FIFO count has no reset,'control output unknown after reset')
