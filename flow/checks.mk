# ===========================================================================
# checks.mk : own checks, the deck tests and the kit deck run
# ===========================================================================

PYTHON     ?= python3
CHECKS_DIR ?= build/checks

.PHONY: check-bus-latency check-xprop check-xprop-elaborated check-metal-edges-deck checks
.PHONY: check-kit-deck kit-deck-icp_tile kit-deck-icp_top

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

# ---------------------------------------------------------------------------
# Kit deck over the whole layout
# ---------------------------------------------------------------------------

# The run on planted faults and on decks that fail
check-kit-deck:
	$(PYTHON_EXE) tests/decks/run_kit_deck.py --build $(CHECKS_DIR)/kit_deck_test

# The kit's deck, flat, on every window of a level's final GDS, with the
# rules that reach past the margin in one flat run of the whole die. Deep,
# the deck needs more than 2 h on the tile and about one core (run record
# "Kit deck on the whole layout", section 3). It runs outside CI at low
# priority.
KIT_DECK_WINDOW_UM        ?= 10
KIT_DECK_MARGIN_UM        ?= 1
KIT_DECK_WORKERS          ?= 6
KIT_DECK_WHOLE_DIE_RULES  ?= ACTIVE.LUP.1 GATE.AUX.2 ACTIVE.AUX.3 M8.W.5 M9.W.5
KIT_DECK_WINDOW_TIMEOUT_S ?= 1800
KIT_DECK_WHOLE_TIMEOUT_S  ?= 14400

kit-deck-icp_tile kit-deck-icp_top: kit-deck-%:
	nice -n 10 $(PYTHON_EXE) flow/kit_deck.py build/$*/final.gds $* $(CHECKS_DIR)/kit_deck/$* \
	  --window $(KIT_DECK_WINDOW_UM) --margin $(KIT_DECK_MARGIN_UM) --workers $(KIT_DECK_WORKERS) \
	  $(foreach rule,$(KIT_DECK_WHOLE_DIE_RULES),--whole-die-rule $(rule)) \
	  --window-timeout $(KIT_DECK_WINDOW_TIMEOUT_S) --whole-die-timeout $(KIT_DECK_WHOLE_TIMEOUT_S)
