# ===========================================================================
# budgets.mk : tile port budgets and bus report on the routed top
# ===========================================================================

PYTHON   ?= python3
OPENROAD ?= openroad

REPORTS_DIR ?= build/reports

.PHONY: check-port-budgets bus-report check-bus-latency-final

# ---------------------------------------------------------------------------
# Tile port budgets
# ---------------------------------------------------------------------------

# The top's final netlist and SPEF with the tile's slow view; two sta
# sessions (func and shift) of one thread each, side by side
BUDGET_TOP_NETLIST ?= build/icp_top/final.v
BUDGET_TOP_SPEF    ?= build/icp_top/final.spef
BUDGET_TILE_LIB    ?= build/icp_tile/icp_tile_slow.lib
BUDGET_TILE_SDC    ?= constraints/icp_tile.sdc

check-port-budgets:
	$(PYTHON) flow/check_port_budgets.py --top-netlist $(BUDGET_TOP_NETLIST) \
	  --top-spef $(BUDGET_TOP_SPEF) --tile-lib $(BUDGET_TILE_LIB) \
	  --tile-sdc $(BUDGET_TILE_SDC) --out $(REPORTS_DIR)

# ---------------------------------------------------------------------------
# Bus report
# ---------------------------------------------------------------------------

# BUS_REPORT_RUN names the run in the report and in the tables that the
# bus plan takes from bus_report.rst
BUS_REPORT_DB  ?= build/icp_top/final.odb
BUS_REPORT_RUN ?= $(BUS_REPORT_DB) at commit $(shell git rev-parse --short HEAD 2>/dev/null)

bus-report:
	@mkdir -p $(REPORTS_DIR)
	$(OPENROAD) -python -no_splash -exit flow/bus_report.py $(BUS_REPORT_DB) \
	  $(REPORTS_DIR)/bus_report.txt "$(BUS_REPORT_RUN)" $(REPORTS_DIR)/bus_report.rst

# ---------------------------------------------------------------------------
# Register count on the release's netlists
# ---------------------------------------------------------------------------

# The bus plan's register count, read from the final netlists of both
# levels in place of the RTL
BUS_LATENCY_NETLISTS ?= build/icp_top/final.v build/icp_tile/final.v
BUS_LATENCY_BUILD    ?= build/checks/bus_latency_final

check-bus-latency-final:
	$(PYTHON) flow/check_bus_latency.py --netlist $(BUS_LATENCY_NETLISTS) \
	  --build $(BUS_LATENCY_BUILD)
