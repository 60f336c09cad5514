# ==============================================================
# config.mk  Release 1.1 synthesis settings: those of 1.0
# ==============================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_FILES = $(sort $(wildcard $(PRACH_ROOT)/build/eco/tree/rtl/*.sv))
