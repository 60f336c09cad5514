# ============================================================
# Makefile  Front-end unit benches, checks and synthesis
# ============================================================

ROOT     := $(abspath ../../..)
RTL      ?= $(ROOT)/rtl
MODELS   := $(ROOT)/tb/models
BUILD    ?= $(ROOT)/build/unit/front
VECTORS  := $(BUILD)/vectors
PLATFORM := $(ROOT)/build/platform/asap7
LIB_DIR  := $(BUILD)/lib
THREADS  := 2

ROOT_GEN_SOURCES   := $(RTL)/root_gen.sv $(RTL)/twiddle_rom.sv
BIN_BUFFER_SOURCES := $(RTL)/bin_buffer_long.sv $(RTL)/bin_buffer_short.sv $(RTL)/sram_sp_256x64.sv
CORRELATOR_SOURCES := $(RTL)/correlator.sv $(ROOT_GEN_SOURCES)
INGEST_SOURCES     := $(RTL)/ingest.sv

root_gen_BENCH   := root_gen_tb.sv $(ROOT_GEN_SOURCES)
correlator_BENCH := correlator_tb.sv $(CORRELATOR_SOURCES) $(BIN_BUFFER_SOURCES) $(MODELS)/fakeram_256x64.v
ingest_BENCH     := ingest_tb.sv $(INGEST_SOURCES) $(BIN_BUFFER_SOURCES) $(RTL)/clock_gate.sv \
                    $(MODELS)/fakeram_256x64.v $(MODELS)/ICGx2_ASAP7_75t_L.v

BENCHES := root_gen correlator ingest

# A run passes only when its log ends in TEST PASS and holds no error
# or failed assertion, so a missing log, a crash or a time-out fails.
define check_log
	@grep -q '^TEST PASS$$' $(1) || { echo "FAIL $(1): no TEST PASS line"; exit 1; }
	@if grep -nE 'ERROR|%Error|Assertion failed' $(1); then echo "FAIL $(1)"; exit 1; fi
	@echo "PASS $(1)"
endef

# The per-bench targets are pattern rules, which make never applies to
# a target declared phony, so only the groups are listed here.
.PHONY: all check vectors verilator iverilog synth clean

all: check verilator iverilog

# ------------------------------------------------------------
# Angle arithmetic of the root generator
# ------------------------------------------------------------

check:
	python3 check_reciprocal.py --rtl $(RTL)/root_gen.sv

# ------------------------------------------------------------
# Vectors from the reference model
# ------------------------------------------------------------

vectors: $(VECTORS)/done

$(VECTORS)/done: make_vectors.py $(ROOT)/model/prach_model.py
	python3 make_vectors.py $(VECTORS)
	touch $@

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------

verilator: $(addprefix verilator-,$(BENCHES))

iverilog: $(addprefix iverilog-,$(BENCHES))

verilator-%: vectors
	mkdir -p $(BUILD)/verilator/$*
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module $*_tb -Mdir $(BUILD)/verilator/$* $($*_BENCH) > $(BUILD)/verilator/$*_build.log 2>&1
	timeout 600 $(BUILD)/verilator/$*/V$*_tb +vectors=$(VECTORS) > $(BUILD)/verilator/$*.log 2>&1; true
	$(call check_log,$(BUILD)/verilator/$*.log)

iverilog-%: vectors
	mkdir -p $(BUILD)/iverilog
	iverilog -g2012 -s $*_tb -o $(BUILD)/iverilog/$*.vvp $($*_BENCH) > $(BUILD)/iverilog/$*_build.log 2>&1
	timeout 1200 vvp -n $(BUILD)/iverilog/$*.vvp +vectors=$(VECTORS) > $(BUILD)/iverilog/$*.log 2>&1; true
	$(call check_log,$(BUILD)/iverilog/$*.log)

# ------------------------------------------------------------
# Stand-alone synthesis and logic depth
# ------------------------------------------------------------

# unit:format:sources, sources separated by commas
empty :=
space := $(empty) $(empty)
comma := ,
SYNTH_UNITS := ingest:0:$(INGEST_SOURCES) \
               ingest:1:$(INGEST_SOURCES) \
               bin_buffer_long:0:$(RTL)/bin_buffer_long.sv,$(RTL)/sram_sp_256x64.sv \
               bin_buffer_short:1:$(RTL)/bin_buffer_short.sv,$(RTL)/sram_sp_256x64.sv \
               root_gen:0:$(subst $(space),$(comma),$(ROOT_GEN_SOURCES)) \
               root_gen:1:$(subst $(space),$(comma),$(ROOT_GEN_SOURCES)) \
               correlator:0:$(subst $(space),$(comma),$(CORRELATOR_SOURCES)) \
               correlator:1:$(subst $(space),$(comma),$(CORRELATOR_SOURCES))

$(LIB_DIR)/done:
	mkdir -p $(LIB_DIR)
	for group in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120; do \
	  zcat $(PLATFORM)/lib/NLDM/asap7sc7p5t_$$group.lib.gz > $(LIB_DIR)/asap7sc7p5t_$$group.lib || exit 1; \
	done
	cp $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(LIB_DIR)/
	touch $@

synth: $(LIB_DIR)/done
	mkdir -p $(BUILD)/synth
	set -e; for entry in $(SYNTH_UNITS); do \
	  unit=$${entry%%:*}; rest=$${entry#*:}; format=$${rest%%:*}; sources=$$(echo $${rest#*:} | tr ',' ' '); \
	  echo "synth $$unit format $$format"; \
	  TMPDIR=/tmp UNIT=$$unit FORMAT=$$format SOURCES="$$sources" PLATFORM_DIR=$(PLATFORM) LIB_DIR=$(LIB_DIR) \
	    OUT_DIR=$(BUILD)/synth yosys -q -l $(BUILD)/synth/$${unit}_f$$format.log -c synth_unit.tcl > /dev/null; \
	  UNIT=$$unit FORMAT=$$format PLATFORM_DIR=$(PLATFORM) LIB_DIR=$(LIB_DIR) OUT_DIR=$(BUILD)/synth \
	    timeout 900 openroad -exit -no_init sta_unit.tcl > $(BUILD)/synth/$${unit}_f$${format}_sta.log 2>&1; \
	done
	python3 synth_summary.py $(BUILD)/synth

clean:
	rm -rf $(BUILD)
