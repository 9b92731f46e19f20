# ===========================================================================
# flat.mk : flat timing, clock balance and SLVT share of both levels
# ===========================================================================

PYTHON ?= python3

FLAT_DIR          ?= build/flat
FLAT_TILE_NETLIST ?= build/icp_tile/final.v
FLAT_TOP_NETLIST  ?= build/icp_top/final.v
FLAT_TILE_SPEF    ?= build/icp_tile/final.spef
FLAT_TOP_SPEF     ?= build/icp_top/final.spef

FLAT_INPUTS := --tile-netlist $(FLAT_TILE_NETLIST) --top-netlist $(FLAT_TOP_NETLIST) \
               --tile-spef $(FLAT_TILE_SPEF) --top-spef $(FLAT_TOP_SPEF) --out $(FLAT_DIR)

.PHONY: check-flat-timing check-clocks check-slvt

# Four sta sessions of one thread each, side by side. check-clocks starts
# two more, so run the two one after the other to stay on four cores.
check-flat-timing:
	$(PYTHON) flow/flat_timing.py $(FLAT_INPUTS)

check-clocks:
	$(PYTHON) flow/check_clocks.py $(FLAT_INPUTS)

check-slvt:
	$(PYTHON) flow/check_slvt.py --tile-netlist $(FLAT_TILE_NETLIST) \
	  --top-netlist $(FLAT_TOP_NETLIST) --out $(FLAT_DIR)
