# ===========================================================================
# signoff.mk : sign-off runs, rule checks and the CI sequence
# ===========================================================================

SIGNOFF        ?= signoff
SIGNOFF_JOBS   ?= 4
# Whole runs: eight checks at a time, beside a flow or own checks
SIGNOFF_RUN_JOBS ?= 8
SIGNOFF_OUT    ?= build/signoff
OPENROAD       ?= openroad
LEVELS         := icp_tile icp_top

TILE_PLACED    := build/icp_tile/place.odb
TOP_PLACED     := build/icp_top/place.odb
TOP_NETLIST    := build/icp_top/synth.v

# Flow targets of the top-level Makefile that CI needs
TILE_PLACE_TARGET ?= tile-place
TOP_SYNTH_TARGET  ?= top-synth

.PHONY: signoff-lock signoff-levels check-rules ci
.PHONY: $(addprefix signoff-quick-,$(LEVELS)) $(addprefix signoff-mutants-,$(LEVELS))
.PHONY: $(addprefix signoff-coverage-,$(LEVELS))
.PHONY: $(addprefix signoff-early-,$(LEVELS)) $(addprefix signoff-run-,$(LEVELS))
.PHONY: $(addprefix check-rules-,$(LEVELS))

# ---------------------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------------------

signoff-lock:
	$(SIGNOFF) lock

# Every --only run has its own folder, so runs never empty each other's.
# Static patterns, since make looks for no implicit rule for a phony target.
$(addprefix signoff-quick-,$(LEVELS)): signoff-quick-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/$*.quick

# Line and branch coverage of the bench, from RTL freeze on
$(addprefix signoff-coverage-,$(LEVELS)): signoff-coverage-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only coverage \
	  --out $(SIGNOFF_OUT)/$*.coverage

$(addprefix signoff-mutants-,$(LEVELS)): signoff-mutants-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only mutants \
	  --out $(SIGNOFF_OUT)/$*.mutants

signoff-early-icp_tile:
	$(SIGNOFF) run signoff/icp_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE_PLACED) \
	  --out $(SIGNOFF_OUT)/icp_tile.early

# The top is judged on its placed database where one exists, else on its
# synthesized netlist
signoff-early-icp_top:
	$(SIGNOFF) run signoff/icp_top.toml -j $(SIGNOFF_JOBS) \
	  --early $(if $(wildcard $(TOP_PLACED)),$(TOP_PLACED),$(TOP_NETLIST)) \
	  --out $(SIGNOFF_OUT)/icp_top.early

# Whole runs, tile first: the top's check of levels reads the tile's run
$(addprefix signoff-run-,$(LEVELS)): signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_RUN_JOBS)

signoff-levels: signoff-run-icp_tile
	$(MAKE) signoff-run-icp_top

# ---------------------------------------------------------------------------
# Floorplan and scan rules
# ---------------------------------------------------------------------------

# The placed databases, since the utilization target is set at placement
# (the tree and hold repair add about 2.5 points on the tile). Given a
# routed database, the routing rule reads its wires too.
TILE_RULES_DB ?= $(TILE_PLACED)
TOP_RULES_DB  ?= $(TOP_PLACED)

check-rules-icp_tile:
	$(OPENROAD) -python -no_splash -exit flow/check_rules.py icp_tile $(TILE_RULES_DB)

check-rules-icp_top:
	$(OPENROAD) -python -no_splash -exit flow/check_rules.py icp_top $(TOP_RULES_DB)

check-rules: check-rules-icp_tile check-rules-icp_top

# ---------------------------------------------------------------------------
# Step runner
# ---------------------------------------------------------------------------

.PHONY: run-steps

# Runs the targets in STEPS in order, past failures, and writes
# "passed failed" to COUNT
run-steps:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	  start=$$(date +%s); \
	  echo "step: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  echo "step: $$step $$verdict in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed $$failed" > $(COUNT)

# ---------------------------------------------------------------------------
# Sign-off of both levels
# ---------------------------------------------------------------------------

# Every level from its sources to GDS, the command on each, tile first,
# then the project's own scripts. It takes hours, so it runs in three
# phases, each with two lanes side by side:
#   1. the tile's flow to its views;
#   2. the top's flow to GDS, and beside it the tile's sign-off run and
#      the checks that need only the tile or the RTL;
#   3. the top's sign-off run and then the hand-off views, whose timing
#      check reads that run's report, and beside them the checks on the
#      top's final netlist and parasitics.
# The tile's whole run thus precedes the top's, as the top's check of
# levels requires. Steps in a lane run in order, a failed step doesn't
# stop the ones after it, and the last line counts the steps of all lanes.
TOP_FINAL_TARGET    ?= top-gds
SIGNOFF_TILE_STEPS  := tile-handoff
SIGNOFF_TOP_STEPS   := $(TOP_FINAL_TARGET)
SIGNOFF_SIDE_STEPS  := signoff-run-icp_tile check-rules-icp_tile check-bus-latency check-xprop-elaborated
SIGNOFF_LAST_STEPS  := signoff-run-icp_top handoff
SIGNOFF_CHECK_STEPS := check-rules-icp_top check-scan-shift check-flat-timing check-clocks \
                       check-slvt check-port-budgets bus-report
SIGNOFF_LANES       := tile top side last check
SIGNOFF_LOG         := $(SIGNOFF_OUT)/steps

.PHONY: signoff

signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@rm -f $(addprefix $(SIGNOFF_LOG)/,$(addsuffix .count,$(SIGNOFF_LANES)))
	@$(MAKE) --no-print-directory run-steps STEPS="$(SIGNOFF_TILE_STEPS)" COUNT=$(SIGNOFF_LOG)/tile.count
	@$(MAKE) --no-print-directory run-steps STEPS="$(SIGNOFF_SIDE_STEPS)" \
	  COUNT=$(SIGNOFF_LOG)/side.count > $(SIGNOFF_LOG)/side.log 2>&1 & \
	side_lane=$$!; \
	$(MAKE) --no-print-directory run-steps STEPS="$(SIGNOFF_TOP_STEPS)" COUNT=$(SIGNOFF_LOG)/top.count; \
	wait $$side_lane; \
	echo "signoff: beside the top's flow"; cat $(SIGNOFF_LOG)/side.log
	@$(MAKE) --no-print-directory run-steps STEPS="$(SIGNOFF_LAST_STEPS)" \
	  COUNT=$(SIGNOFF_LOG)/last.count > $(SIGNOFF_LOG)/last.log 2>&1 & \
	last_lane=$$!; \
	$(MAKE) --no-print-directory run-steps STEPS="$(SIGNOFF_CHECK_STEPS)" COUNT=$(SIGNOFF_LOG)/check.count; \
	wait $$last_lane; \
	echo "signoff: the top's sign-off run"; cat $(SIGNOFF_LOG)/last.log
	@passed=0; failed=0; \
	for lane in $(SIGNOFF_LANES); do \
	  test -s $(SIGNOFF_LOG)/$$lane.count || echo "0 1" > $(SIGNOFF_LOG)/$$lane.count; \
	  read lane_passed lane_failed < $(SIGNOFF_LOG)/$$lane.count; \
	  passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; \
	grep -h '^step: .* in [0-9]* s$$' $(addprefix $(SIGNOFF_LOG)/,side.log last.log) || true; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# Three lanes run side by side: the tile's sign-off runs on the sources,
# the top's, and the tile's flow to placement with the checks on its
# database and on the top's netlist. Steps in a lane run in order, and a
# failed step doesn't stop the ones after it, so one CI run reports every
# failure. The last line counts the steps of all lanes.
CI_LANES      := tile top flow
CI_TILE_STEPS := signoff-lock signoff-quick-icp_tile signoff-coverage-icp_tile signoff-mutants-icp_tile
CI_TOP_STEPS  := signoff-quick-icp_top signoff-coverage-icp_top signoff-mutants-icp_top
CI_FLOW_STEPS := $(TILE_PLACE_TARGET) signoff-early-icp_tile check-rules-icp_tile \
                 $(TOP_SYNTH_TARGET) signoff-early-icp_top check-metal-edges-deck
CI_LOG        := $(SIGNOFF_OUT)/ci

# The flow lane prints as it goes; the others are printed when all end
ci:
	@mkdir -p $(CI_LOG)
	@rm -f $(addprefix $(CI_LOG)/,$(addsuffix .count,$(CI_LANES)))
	@$(MAKE) --no-print-directory run-steps STEPS="$(CI_TILE_STEPS)" \
	  COUNT=$(CI_LOG)/tile.count > $(CI_LOG)/tile.log 2>&1 & \
	tile_lane=$$!; \
	$(MAKE) --no-print-directory run-steps STEPS="$(CI_TOP_STEPS)" \
	  COUNT=$(CI_LOG)/top.count > $(CI_LOG)/top.log 2>&1 & \
	top_lane=$$!; \
	$(MAKE) --no-print-directory run-steps STEPS="$(CI_FLOW_STEPS)" COUNT=$(CI_LOG)/flow.count; \
	wait $$tile_lane $$top_lane; \
	passed=0; failed=0; \
	for lane in $(CI_LANES); do \
	  if [ $$lane != flow ]; then echo "ci: $$lane lane"; cat $(CI_LOG)/$$lane.log; fi; \
	  test -s $(CI_LOG)/$$lane.count || echo "0 1" > $(CI_LOG)/$$lane.count; \
	  read lane_passed lane_failed < $(CI_LOG)/$$lane.count; \
	  passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; \
	grep -h '^step: .* in [0-9]* s$$' $(addprefix $(CI_LOG)/,tile.log top.log) || true; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
