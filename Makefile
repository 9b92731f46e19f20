# ===========================================================================
# Makefile : build driver for the tile, the top and sign-off
# ===========================================================================

# Each stage remakes its output only when the content of its inputs
# changes: a stage's .hash file is rewritten only when the digest of its
# scripts, sources and upstream outputs differs from the last one.

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

YOSYS      ?= yosys
PYTHON_EXE ?= /opt/eda/bin/python3
OPENROAD ?= openroad
PYTHON   ?= python3

.DEFAULT_GOAL := tile-place
.DELETE_ON_ERROR:
.PHONY: FORCE tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-route tile-finish tile-gds tile-views tile-handoff tile-picture tile-record tile-clean

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# $(call content_stamp,FILES,EXTRA): digest of FILES and the text EXTRA,
# written to the target only when it differs. A SPEF's *DATE line is the
# time of its extraction, not content: it is left out of the digest, so
# that parasitics extracted again from the same database, as after a fresh
# checkout whose scripts are newer than the build, start no stage again.
define content_stamp
	@mkdir -p $(@D)
	@{ for f in $(1); do \
	     case $$f in \
	       *.spef) test -r $$f || { echo "stamp: no $$f" >&2; exit 1; }; \
	               printf '%s  %s\n' "$$(sed '/^\*DATE /d' $$f | sha256sum | cut -d' ' -f1)" "$$f" ;; \
	       *) sha256sum $$f ;; \
	     esac || exit 1; \
	   done; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# $(call run_stage,LOG,COMMAND): run a tool, keep its log and its wall time
# in seconds beside it, show the tail on failure
define run_stage
	@echo "run: $(2)"
	@start=$$(date +%s); $(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed: see $(1)"; exit 1; }; \
	  echo $$(( $$(date +%s) - start )) > $(basename $(1)).seconds
	@grep -h '^floorplan:\|^grt:\|^place:\|^cts:\|^route:\|^eco:\|^eco2:\|^eco3:\|^access points:\|^finish:\|^gds:\|^pdn:\|^extract:\|^synth:\|^scan_' $(1) || true
endef

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

TILE        := build/icp_tile
TILE_ENV    := DESIGN=icp_tile BUILD_DIR=$(TILE)
TILE_COMMON := $(sort $(wildcard flow/common/*.tcl))
TILE_RTL    := rtl/common/icp_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC    := constraints/icp_tile.sdc

# Walkers per tile: the RTL's default unless given on the command line
WALKERS ?=

tile-synth:     $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn:       $(TILE)/pdn.odb
tile-place:     $(TILE)/place.odb
tile-cts:       $(TILE)/cts.odb
tile-route:     $(TILE)/route.odb
tile-finish:    $(TILE)/final.odb
tile-gds:       $(TILE)/final.gds
tile-views:     $(TILE)/icp_tile_slow.lib $(TILE)/icp_tile_typical.lib $(TILE)/icp_tile_fast.lib
tile-handoff:   tile-gds tile-views

$(TILE)/synth.hash: $(TILE_RTL) flow/tile/synth.tcl flow/common/platform.tcl FORCE
	$(call content_stamp,$(TILE_RTL) flow/tile/synth.tcl flow/common/platform.tcl,WALKERS=$(WALKERS))

$(TILE)/synth.v: $(TILE)/synth.hash
	$(call run_stage,$(TILE)/synth.log,$(TILE_ENV) WALKERS=$(WALKERS) $(YOSYS) -c flow/tile/synth.tcl)
	@$(PYTHON) flow/tile/cell_count.py $(TILE)/synth_stat.txt

TILE_FLOORPLAN_INPUTS := $(TILE)/synth.v flow/tile/floorplan.tcl flow/tile/scan_swap.tcl \
                         $(TILE_COMMON) $(TILE_SDC)

$(TILE)/floorplan.hash: $(TILE_FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(TILE_FLOORPLAN_INPUTS))

$(TILE)/floorplan.odb: $(TILE)/floorplan.hash
	$(call run_stage,$(TILE)/floorplan.log,$(TILE_ENV) $(OPENROAD) -no_init -no_splash -exit flow/tile/floorplan.tcl)

TILE_PDN_INPUTS := $(TILE)/floorplan.odb flow/tile/pdn.tcl $(TILE_COMMON) $(TILE_SDC)

$(TILE)/pdn.hash: $(TILE_PDN_INPUTS) FORCE
	$(call content_stamp,$(TILE_PDN_INPUTS))

$(TILE)/pdn.odb: $(TILE)/pdn.hash
	$(call run_stage,$(TILE)/pdn.log,$(TILE_ENV) $(OPENROAD) -no_init -no_splash -exit flow/tile/pdn.tcl)

TILE_PLACE_INPUTS := $(TILE)/pdn.odb flow/tile/place.tcl flow/tile/scan_stitch.tcl \
                     flow/tile/scan_check.tcl $(TILE_COMMON) $(TILE_SDC)

$(TILE)/place.hash: $(TILE_PLACE_INPUTS) FORCE
	$(call content_stamp,$(TILE_PLACE_INPUTS))

$(TILE)/place.odb: $(TILE)/place.hash
	$(call run_stage,$(TILE)/place.log,$(TILE_ENV) $(OPENROAD) -no_init -no_splash -exit flow/tile/place.tcl)

TILE_CTS_INPUTS := $(TILE)/place.odb flow/tile/cts.tcl flow/tile/scan_check.tcl $(TILE_COMMON) $(TILE_SDC)

$(TILE)/cts.hash: $(TILE_CTS_INPUTS) FORCE
	$(call content_stamp,$(TILE_CTS_INPUTS))

$(TILE)/cts.odb: $(TILE)/cts.hash
	$(call run_stage,$(TILE)/cts.log,$(TILE_ENV) $(OPENROAD) -no_init -no_splash -exit flow/tile/cts.tcl)

TILE_ROUTE_INPUTS := $(TILE)/cts.odb flow/tile/route.tcl $(TILE_COMMON) $(TILE_SDC)

$(TILE)/route.hash: $(TILE_ROUTE_INPUTS) FORCE
	$(call content_stamp,$(TILE_ROUTE_INPUTS))

$(TILE)/route.odb: $(TILE)/route.hash
	$(call run_stage,$(TILE)/route.log,$(TILE_ENV) $(OPENROAD) -no_init -no_splash -exit flow/tile/route.tcl)

TILE_FINISH_INPUTS := $(TILE)/route.odb flow/tile/finish.tcl flow/supply_vias.tcl flow/tile/scan_check.tcl $(TILE_COMMON) $(TILE_SDC)

$(TILE)/finish.hash: $(TILE_FINISH_INPUTS) FORCE
	$(call content_stamp,$(TILE_FINISH_INPUTS))

$(TILE)/final.odb: $(TILE)/finish.hash
	$(call run_stage,$(TILE)/finish.log,$(TILE_ENV) $(OPENROAD) -no_init -no_splash -exit flow/tile/finish.tcl)

$(TILE)/final.gds: $(TILE)/final.odb flow/tile/gds.py
	$(call run_stage,$(TILE)/gds.log,$(PYTHON_EXE) flow/tile/gds.py $(TILE)/final.def $@)

# One session per corner, so each view holds only its own corner's delays
$(TILE)/icp_tile_%.lib: $(TILE)/final.odb flow/tile/views.tcl flow/handoff/port_pins.tcl flow/handoff/view_limits.py $(TILE_SDC)
	$(call run_stage,$(TILE)/views_$*.log,$(TILE_ENV) CORNERS=$* PYTHON=$(PYTHON) $(OPENROAD) -no_init -no_splash -exit flow/tile/views.tcl)

# Picture of the placed tile for the run records: TILE_PICTURE_STAGE=final
# draws the routed tile
TILE_PICTURE_STAGE ?= place

tile-picture: $(TILE)/$(TILE_PICTURE_STAGE).odb
	$(TILE_ENV) PICTURE_STAGE=$(TILE_PICTURE_STAGE) PICTURE=runs/icp_tile_$(TILE_PICTURE_STAGE).png \
	  xvfb-run -a -s "-screen 0 1920x1080x24" \
	  $(OPENROAD) -gui -no_splash -exit flow/tile/picture.tcl > $(TILE)/picture.log 2>&1

# Appends the stage records of the last build to the run table:
# make tile-record RECORD_STAGES="place cts" for some stages only
RECORD_STAGES ?= synth floorplan pdn place cts route final

tile-record:
	@commit=$$(git rev-parse --short HEAD); \
	for stage in $(RECORD_STAGES); do \
	  test -f $(TILE)/$$stage.record && echo "icp_tile,$$(cat $(TILE)/$$stage.record),$$commit,$$(cat $(TILE)/$$(test $$stage = final && echo finish || echo $$stage).seconds 2>/dev/null)" >> runs/runs.csv; \
	done; true

tile-clean:
	rm -rf $(TILE)

# ---------------------------------------------------------------------------
# Top level and sign-off
# ---------------------------------------------------------------------------

-include flow/top.mk
-include flow/signoff.mk
-include flow/checks.mk
-include flow/scan.mk
-include flow/flat.mk
-include flow/handoff.mk
-include flow/budgets.mk
