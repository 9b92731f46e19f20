# ===========================================================================
# checks.mk : bus register count, four-state reset simulation and the own deck's test
# ===========================================================================

PYTHON     ?= python3
CHECKS_DIR ?= build/checks

.PHONY: check-bus-latency check-xprop check-xprop-elaborated check-metal-edges-deck checks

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

# The sign-off's own deck (signoff/decks/metal_edges.drc) on planted faults
# and on the same shapes at the rules' values
check-metal-edges-deck:
	$(PYTHON_EXE) tests/decks/run_metal_edges.py --build $(CHECKS_DIR)/metal_edges

checks: check-bus-latency check-xprop-elaborated check-metal-edges-deck
