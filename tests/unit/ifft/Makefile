# ============================================================
# Makefile  IFFT unit benches
# ============================================================

SIMULATOR ?= verilator

.PHONY: test icarus

test:
	./run.sh $(SIMULATOR)

icarus:
	./run.sh icarus
