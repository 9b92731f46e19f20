# ===========================================================================
# top.mk : icp_top flow stages, included by the Makefile
# ===========================================================================

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-eco2 top-eco3 top-finish top-gds top-picture top-layout-picture top-congestion-picture top-record top-clean

TOP        := build/icp_top
TOP_COMMON := $(sort $(wildcard flow/common/*.tcl)) flow/top/settings.tcl
TOP_RTL    := rtl/common/icp_pkg.sv rtl/common/clock_gate.sv rtl/common/reset_sync.sv \
              $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC    := constraints/icp_top.sdc

# Tile views: the tile's own abstract and Liberty once its flow has written
# them, else a placeholder abstract of the planned size with no timing
TILE_ABSTRACT ?= build/icp_tile/icp_tile.lef
TOP_TILE_LEF := $(if $(wildcard $(TILE_ABSTRACT)),$(TILE_ABSTRACT),$(TOP)/icp_tile_placeholder.lef)
TOP_TILE_LIB_FILES := $(wildcard build/icp_tile/icp_tile_slow.lib build/icp_tile/icp_tile_fast.lib)
TOP_TILE_LIBERTY := $(if $(TOP_TILE_LIB_FILES),build/icp_tile/icp_tile_%s.lib)

# The tile's views enter the stamps by content only: as prerequisites they
# would start the tile's own flow from a top target
TOP_TILE_VIEWS  := $(wildcard $(TILE_ABSTRACT)) $(TOP_TILE_LIB_FILES)
TOP_TILE_DIGEST := $(TOP_TILE_LIBERTY) $(if $(strip $(TOP_TILE_VIEWS)),$(shell cat $(TOP_TILE_VIEWS) | sha256sum))
TOP_PLACEHOLDER := $(filter $(TOP)/%,$(TOP_TILE_LEF))

TOP_ENV := DESIGN=icp_top BUILD_DIR=$(TOP) TILE_LEF=$(TOP_TILE_LEF) TILE_LIBERTY=$(TOP_TILE_LIBERTY)

top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn:       $(TOP)/pdn.odb
top-place:     $(TOP)/place.odb
top-cts:       $(TOP)/cts.odb
top-grt:       $(TOP)/grt.odb
top-route:     $(TOP)/route.odb
top-eco:       $(TOP)/eco.odb
top-eco2:      $(TOP)/eco2.odb
top-eco3:      $(TOP)/eco3.odb
top-finish:    $(TOP)/final.odb
top-gds:       $(TOP)/final.gds

# ---------------------------------------------------------------------------
# Placeholder tile abstract
# ---------------------------------------------------------------------------

$(TOP)/icp_tile_placeholder.lef: flow/top/tile_placeholder.tcl
	@mkdir -p $(@D)
	tclsh flow/top/tile_placeholder.tcl $@

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(TOP)/synth.hash: $(TOP_RTL) flow/top/synth.tcl flow/common/platform.tcl FORCE
	$(call content_stamp,$(TOP_RTL) flow/top/synth.tcl flow/common/platform.tcl)

$(TOP)/synth.v: $(TOP)/synth.hash
	$(call run_stage,$(TOP)/synth.log,$(TOP_ENV) $(YOSYS) -c flow/top/synth.tcl)

TOP_FLOORPLAN_INPUTS := $(TOP)/synth.v $(TOP_PLACEHOLDER) flow/top/floorplan.tcl flow/top/scan.tcl \
                        $(TOP_COMMON) $(TOP_SDC)

$(TOP)/floorplan.hash: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(TOP_FLOORPLAN_INPUTS),$(TOP_TILE_DIGEST))

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call run_stage,$(TOP)/floorplan.log,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top/floorplan.tcl)

TOP_PDN_INPUTS := $(TOP)/floorplan.odb flow/top/pdn.tcl $(TOP_COMMON) $(TOP_SDC)

$(TOP)/pdn.hash: $(TOP_PDN_INPUTS) FORCE
	$(call content_stamp,$(TOP_PDN_INPUTS))

$(TOP)/pdn.odb: $(TOP)/pdn.hash
	$(call run_stage,$(TOP)/pdn.log,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top/pdn.tcl)

TOP_PLACE_INPUTS := $(TOP)/pdn.odb flow/top/place.tcl flow/top/merge_array.tcl flow/top/scan.tcl $(TOP_COMMON) $(TOP_SDC)

$(TOP)/place.hash: $(TOP_PLACE_INPUTS) FORCE
	$(call content_stamp,$(TOP_PLACE_INPUTS),$(TOP_TILE_DIGEST))

$(TOP)/place.odb: $(TOP)/place.hash
	$(call run_stage,$(TOP)/place.log,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top/place.tcl)

TOP_CTS_INPUTS := $(TOP)/place.odb flow/top/cts.tcl flow/top/mirroring.tcl flow/top/mirror.tcl $(TOP_COMMON) $(TOP_SDC)

$(TOP)/cts.hash: $(TOP_CTS_INPUTS) FORCE
	$(call content_stamp,$(TOP_CTS_INPUTS),$(TOP_TILE_DIGEST))

$(TOP)/cts.odb: $(TOP)/cts.hash
	$(call run_stage,$(TOP)/cts.log,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top/cts.tcl)

TOP_GRT_INPUTS := $(TOP)/cts.odb flow/top/grt.tcl $(TOP_COMMON) $(TOP_SDC)

# Overflow let through to detailed routing; 0 unless a known dirty run
TOP_GRT_OVERFLOW_LIMIT ?= 0

$(TOP)/grt.hash: $(TOP_GRT_INPUTS) FORCE
	$(call content_stamp,$(TOP_GRT_INPUTS),$(TOP_TILE_DIGEST) overflow limit $(TOP_GRT_OVERFLOW_LIMIT))

$(TOP)/grt.odb: $(TOP)/grt.hash
	$(call run_stage,$(TOP)/grt.log,$(TOP_ENV) TOP_GRT_OVERFLOW_LIMIT=$(TOP_GRT_OVERFLOW_LIMIT) $(OPENROAD) -no_init -no_splash -exit flow/top/grt.tcl)

TOP_ROUTE_INPUTS := $(TOP)/grt.odb flow/top/route.tcl $(TOP_COMMON) $(TOP_SDC)

# Last detailed routing iteration; empty, the router runs until it converges
TOP_DRT_END_ITER ?=

$(TOP)/route.hash: $(TOP_ROUTE_INPUTS) FORCE
	$(call content_stamp,$(TOP_ROUTE_INPUTS),$(TOP_TILE_DIGEST) end iteration $(TOP_DRT_END_ITER))

$(TOP)/route.odb: $(TOP)/route.hash
	$(call run_stage,$(TOP)/route.log,$(TOP_ENV) TOP_DRT_END_ITER=$(TOP_DRT_END_ITER) $(OPENROAD) -no_init -no_splash -exit flow/top/route.tcl)

# Parasitics of the routed database, extracted in a session of their own
$(TOP)/route.spef: $(TOP)/route.odb flow/top/extract.tcl
	$(call run_stage,$(TOP)/extract.log,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top/extract.tcl)

# Timing repair on the routed database, with extracted parasitics
TOP_ECO_INPUTS := $(TOP)/route.odb $(TOP)/route.spef flow/top/eco.tcl flow/top/eco_rules.tcl flow/top/markers.tcl flow/top/access_points.tcl $(TOP_COMMON) $(TOP_SDC)

$(TOP)/eco.hash: $(TOP_ECO_INPUTS) FORCE
	$(call content_stamp,$(TOP_ECO_INPUTS),$(TOP_TILE_DIGEST))

# Detailed routing runs in a session of its own, which the ECO's session
# starts once its pin access is stored (flow/top/access_points.tcl)
$(TOP)/eco.odb: $(TOP)/eco.hash
	$(call run_stage,$(TOP)/eco.log,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top/eco.tcl)

# A second round for markers that the ECO's routing left, and for slew
# and load on the ECO's extraction
TOP_ECO2_INPUTS := $(TOP)/eco.odb flow/top/eco2.tcl flow/top/markers.tcl flow/top/eco_rules.tcl flow/top/access_points.tcl $(TOP_COMMON) $(TOP_SDC)

$(TOP)/eco2.hash: $(TOP_ECO2_INPUTS) FORCE
	$(call content_stamp,$(TOP_ECO2_INPUTS),$(TOP_TILE_DIGEST))

$(TOP)/eco2.odb: $(TOP)/eco2.hash
	$(call run_stage,$(TOP)/eco2.log,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top/eco2.tcl)

# The second ECO's extraction, in a session of its own
$(TOP)/eco2.spef: $(TOP)/eco2.odb flow/top/extract_eco2.tcl
	$(call run_stage,$(TOP)/extract_eco2.log,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top/extract_eco2.tcl)

# A last round of slew, load and hold repair on that extraction
TOP_ECO3_INPUTS := $(TOP)/eco2.odb $(TOP)/eco2.spef flow/top/eco3.tcl flow/top/access_points.tcl $(TOP_COMMON) $(TOP_SDC)

$(TOP)/eco3.hash: $(TOP_ECO3_INPUTS) FORCE
	$(call content_stamp,$(TOP_ECO3_INPUTS),$(TOP_TILE_DIGEST))

$(TOP)/eco3.odb: $(TOP)/eco3.hash
	$(call run_stage,$(TOP)/eco3.log,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top/eco3.tcl)

TOP_FINISH_INPUTS := $(TOP)/eco3.odb flow/top/finish.tcl flow/supply_vias.tcl $(TOP_COMMON) $(TOP_SDC)

$(TOP)/finish.hash: $(TOP_FINISH_INPUTS) FORCE
	$(call content_stamp,$(TOP_FINISH_INPUTS),$(TOP_TILE_DIGEST))

$(TOP)/final.odb: $(TOP)/finish.hash
	$(call run_stage,$(TOP)/finish.log,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit flow/top/finish.tcl)

# The tile's layout is merged from its own GDS
$(TOP)/final.gds: $(TOP)/final.odb flow/top/gds.py $(wildcard build/icp_tile/final.gds)
	$(call run_stage,$(TOP)/gds.log,$(PYTHON_EXE) flow/top/gds.py $(TOP)/final.def build/icp_tile/final.gds $@)

# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

# Picture of the placed top for the run records: PICTURE_STAGE=floorplan
# or pdn draws an earlier database
PICTURE_STAGE ?= place

top-picture: $(TOP)/$(PICTURE_STAGE).odb
	$(TOP_ENV) PICTURE_DB=$< PICTURE_BOXES=$(TOP)/picture.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl > $(TOP)/picture.log 2>&1
	$(PYTHON_EXE) flow/top/picture.py $(TOP)/picture.txt runs/icp_top_$(PICTURE_STAGE).png

# Picture of the routed top, every routing layer shown (the tile's
# picture script serves both levels)
top-layout-picture: $(TOP)/final.odb
	rm -f runs/icp_top_final.png
	$(TOP_ENV) PICTURE_STAGE=final PICTURE=runs/icp_top_final.png \
	  xvfb-run -a -s "-screen 0 1920x1080x24" \
	  $(OPENROAD) -gui -no_splash -exit flow/tile/picture.tcl > $(TOP)/layout_picture.log 2>&1

# Routing congestion of the global routing stage's database
top-congestion-picture: $(TOP)/grt.odb
	rm -f runs/icp_top_grt_congestion.png
	$(TOP_ENV) PICTURE_DB=$< PICTURE=runs/icp_top_grt_congestion.png \
	  xvfb-run -a -s "-screen 0 1920x1080x24" \
	  $(OPENROAD) -gui -no_splash -exit flow/top/congestion_picture.tcl > $(TOP)/congestion_picture.log 2>&1

# Appends the stage records of the last build to the run table
TOP_RECORD_STAGES ?= synth floorplan pdn place cts grt route eco eco2 eco3 final

top-record:
	@commit=$$(git rev-parse --short HEAD); \
	for stage in $(TOP_RECORD_STAGES); do \
	  test -f $(TOP)/$$stage.record && echo "icp_top,$$(cat $(TOP)/$$stage.record),$$commit,$$(cat $(TOP)/$$(test $$stage = final && echo finish || echo $$stage).seconds 2>/dev/null)" >> runs/runs.csv; \
	done; true

top-clean:
	rm -rf $(TOP)
