# ============================================================
# Makefile  Control and wrapper unit benches
# ============================================================

ROOT   := $(abspath ../../..)
OUT    := $(ROOT)/build/ctrl
MODELS ?= $(ROOT)/tb/models

SRAM_RTL := $(ROOT)/rtl/sram_sp_256x64.sv $(ROOT)/rtl/sram_rf_128x64.sv $(ROOT)/rtl/sram_rf_64x64.sv
SRAM_MODELS := $(MODELS)/fakeram_256x64.v $(MODELS)/fakeregfile_128x64.v $(MODELS)/fakeregfile_64x64.v

# A run passes only when its log ends in TEST PASS and holds no
# error or failed assertion; a missing log or simulator fails too.
CHECK = python3 $(ROOT)/tests/unit/ctrl/check_log.py

AHB_RTL := $(ROOT)/rtl/ahb_slave.sv $(ROOT)/rtl/config_regs.sv $(ROOT)/rtl/sync_2ff.sv $(ROOT)/rtl/reset_sync.sv

.PHONY: all sram sram-iverilog sram-verilator sram-merging-model ahb ahb-iverilog ahb-verilator smoke smoke-iverilog clean

all: sram ahb smoke smoke-iverilog

sram: sram-iverilog sram-verilator

sram-iverilog:
	mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/sram_iverilog sram_tb.sv $(SRAM_RTL) $(SRAM_MODELS)
	vvp -n $(OUT)/sram_iverilog > $(OUT)/sram_iverilog.log 2>&1 || true
	$(CHECK) $(OUT)/sram_iverilog.log

sram-verilator:
	mkdir -p $(OUT)/sram_verilator
	verilator --binary --timing --assert -Wno-fatal --top-module sram_tb -Mdir $(OUT)/sram_verilator -j 2 sram_tb.sv $(SRAM_RTL) $(SRAM_MODELS) > $(OUT)/sram_verilator_build.log 2>&1
	$(OUT)/sram_verilator/Vsram_tb > $(OUT)/sram_verilator.log 2>&1 || true
	$(CHECK) $(OUT)/sram_verilator.log

# Negative check: models that OR each write into the old word must fail
sram-merging-model:
	mkdir -p $(OUT)/merging
	for f in $(SRAM_MODELS); do \
	  sed -e 's/mem\[addr_in\] <= wd_in;/mem[addr_in] <= mem[addr_in] | wd_in;/' \
	      -e 's/(mem\[waddr_in\] & ~wmask_in) | (wdata_in & wmask_in)/mem[waddr_in] | (wdata_in \& wmask_in)/' \
	      $$f > $(OUT)/merging/$$(basename $$f); \
	done
	! grep -L 'mem\[[rw]*addr_in\] | ' $(OUT)/merging/*.v | grep .
	$(MAKE) sram-iverilog MODELS=$(OUT)/merging OUT=$(OUT)/merging; test $$? -ne 0

ahb: ahb-iverilog ahb-verilator

ahb-iverilog:
	mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/ahb_iverilog ahb_config_tb.sv $(AHB_RTL)
	vvp -n $(OUT)/ahb_iverilog > $(OUT)/ahb_iverilog.log 2>&1 || true
	$(CHECK) $(OUT)/ahb_iverilog.log

ahb-verilator:
	mkdir -p $(OUT)/ahb_verilator
	verilator --binary --timing --assert -Wno-fatal --top-module ahb_config_tb -Mdir $(OUT)/ahb_verilator -j 2 ahb_config_tb.sv $(AHB_RTL) > $(OUT)/ahb_verilator_build.log 2>&1
	$(OUT)/ahb_verilator/Vahb_config_tb > $(OUT)/ahb_verilator.log 2>&1 || true
	$(CHECK) $(OUT)/ahb_verilator.log

# Whole top on the macro and clock gate models, run from the project root
SMOKE_RUNS := latency basic errors stall workload
SMOKE_RESET_RUNS := basic:+core_reset mixed:+ahb_reset

smoke:
	mkdir -p $(OUT)/smoke
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module top_smoke_tb -Mdir $(OUT)/smoke -j 4 \
	  top_smoke_tb.sv $(sort $(wildcard $(ROOT)/rtl/*.sv)) $(wildcard $(ROOT)/tb/models/*.v) > $(OUT)/smoke_build.log 2>&1
	cd $(ROOT) && for run in $(SMOKE_RUNS); do \
	  $(OUT)/smoke/Vtop_smoke_tb +case=$$run > $(OUT)/smoke_$$run.log 2>&1; \
	  $(CHECK) $(OUT)/smoke_$$run.log || exit 1; \
	done
	cd $(ROOT) && for run in $(SMOKE_RESET_RUNS); do \
	  name=$${run%%:*}; option=$${run#*:}; \
	  $(OUT)/smoke/Vtop_smoke_tb +case=$$name $$option > $(OUT)/smoke_$$name$${option#+}.log 2>&1; \
	  $(CHECK) $(OUT)/smoke_$$name$${option#+}.log || exit 1; \
	done

# Four-state run: control outputs must be known after reset
smoke-iverilog:
	mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/smoke_iverilog -s top_smoke_tb top_smoke_tb.sv \
	  $(sort $(wildcard $(ROOT)/rtl/*.sv)) $(wildcard $(ROOT)/tb/models/*.v) > $(OUT)/smoke_iverilog_build.log 2>&1
	cd $(ROOT) && vvp -n $(OUT)/smoke_iverilog +case=latency > $(OUT)/smoke_iverilog.log 2>&1 || true
	$(CHECK) $(OUT)/smoke_iverilog.log

clean:
	rm -rf $(OUT)
