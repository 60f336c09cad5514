# ==============================================================
# copies.mk  Duplicated registers held in the netlist
# ==============================================================

.PHONY: check-copies test-check-copies

# A register assigned in an always_ff process with keep is a copy.
# Synthesis merges flip-flops that share their input, so every bit of
# every copy is looked for in each instance of its module.
COPIES_NETLIST ?= $(RESULTS)/1_2_yosys.v
COPIES_RTL     ?= $(RTL)
COPIES_TESTS   ?= $(CHECK_TESTS)/copies

check-copies:
	scripts/check_copies.py $(COPIES_NETLIST) $(COPIES_RTL)

# One copy of x_held removed whole, as a merge leaves it, then one bit
# of the other copy, then a missing netlist
test-check-copies:
	mkdir -p $(COPIES_TESTS)
	tests/copies/plant_copy_fault.py copy x_held_imaginary $(COPIES_NETLIST) $(COPIES_TESTS)/merged.v
	tests/copies/plant_copy_fault.py bit x_held_real $(COPIES_NETLIST) $(COPIES_TESTS)/bit.v
	$(call expect_failure,scripts/check_copies.py $(COPIES_TESTS)/merged.v $(COPIES_RTL), \
	  $(COPIES_TESTS)/merged.log,a netlist without one copy of x_held,'x_held_imaginary 0 of 32 bits')
	$(call expect_failure,scripts/check_copies.py $(COPIES_TESTS)/bit.v $(COPIES_RTL), \
	  $(COPIES_TESTS)/bit.log,a netlist without one bit of a copy,'x_held_real 31 of 32 bits')
	$(call expect_failure,scripts/check_copies.py $(COPIES_TESTS)/missing.v $(COPIES_RTL), \
	  $(COPIES_TESTS)/missing.log,a missing netlist,'cannot read $(COPIES_TESTS)/missing.v')
