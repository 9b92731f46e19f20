# ===========================================================================
# checks.mk : bus register count and four-state reset simulation
# ===========================================================================

PYTHON     ?= python3
CHECKS_DIR ?= build/checks

.PHONY: check-bus-latency check-xprop check-xprop-elaborated checks

check-bus-latency:
	$(PYTHON) flow/check_bus_latency.py --build $(CHECKS_DIR)/bus_latency

# Icarus 13 does not compile the RTL's array parameters and variable
# indices on outer packed dimensions. This run lists those constructs and
# fails; the run of record is the elaborated one below.
check-xprop:
	$(PYTHON) tests/xprop/run.py --build $(CHECKS_DIR)/xprop

# The same bench on the RTL as elaborated by Yosys
check-xprop-elaborated:
	$(PYTHON) tests/xprop/run.py --elaborated --build $(CHECKS_DIR)/xprop_elaborated

checks: check-bus-latency check-xprop-elaborated
