# ============================================================
# Makefile  Accumulator, peak detector and report queue benches
# ============================================================

ROOT   := $(abspath ../../..)
OUT    ?= $(ROOT)/build/unit/back
RTL    ?= $(ROOT)/rtl
MODELS ?= $(ROOT)/tb/models
HERE   := $(ROOT)/tests/unit/back

BACK_RTL := $(RTL)/accumulator.sv $(RTL)/peak_detector.sv $(RTL)/window_divider.sv \
            $(RTL)/report_fifo.sv $(RTL)/sram_sp_256x64.sv $(RTL)/sram_rf_64x64.sv \
            $(MODELS)/fakeram_256x64.v $(MODELS)/fakeregfile_64x64.v

CASES := mixed wide middle neighbours backpressure latency forwarding reuse reset
PACES := always toggle random hold
RUNS  := $(foreach c,$(CASES),$(foreach p,$(PACES),$(c).$(p)))

CHECK := sh $(HERE)/check_log.sh

.PHONY: all divider vectors back back-verilator back-iverilog clean

all: divider back

# ------------------------------------------------------------
# Window divider, every Ncs and every lag of both formats
# ------------------------------------------------------------

divider:
	mkdir -p $(OUT)
	verilator --binary --timing --assert -Wno-fatal --top-module window_divider_tb -Mdir $(OUT)/divider -j 2 \
	  $(HERE)/window_divider_tb.sv $(RTL)/window_divider.sv > $(OUT)/divider_build.log 2>&1
	timeout 300 $(OUT)/divider/Vwindow_divider_tb > $(OUT)/divider.log 2>&1 || true
	$(CHECK) $(OUT)/divider.log

# ------------------------------------------------------------
# Back end against the reference model
# ------------------------------------------------------------

vectors:
	python3 $(HERE)/gen_back_vectors.py $(OUT)/cases $(CASES)

back: back-verilator back-iverilog
	@grep -h 'end record' $(OUT)/verilator.latency.always.log

back-verilator: vectors
	verilator --binary --timing --assert -Wno-fatal --top-module back_end_tb -Mdir $(OUT)/back_verilator -j 2 \
	  $(HERE)/back_end_tb.sv $(BACK_RTL) > $(OUT)/back_verilator_build.log 2>&1
	@for run in $(RUNS); do \
	  case=$${run%.*}; pace=$${run#*.}; \
	  timeout 300 $(OUT)/back_verilator/Vback_end_tb +case=$(OUT)/cases/$$case +ready=$$pace \
	    > $(OUT)/verilator.$$run.log 2>&1 || true; \
	done
	$(CHECK) $(foreach run,$(RUNS),$(OUT)/verilator.$(run).log)

back-iverilog: vectors
	iverilog -g2012 -o $(OUT)/back_iverilog $(HERE)/back_end_tb.sv $(BACK_RTL) > $(OUT)/back_iverilog_build.log 2>&1
	@for run in $(RUNS); do \
	  case=$${run%.*}; pace=$${run#*.}; \
	  timeout 300 vvp -n $(OUT)/back_iverilog +case=$(OUT)/cases/$$case +ready=$$pace \
	    > $(OUT)/iverilog.$$run.log 2>&1 || true; \
	done
	$(CHECK) $(foreach run,$(RUNS),$(OUT)/iverilog.$(run).log)

clean:
	rm -rf $(OUT)
