# ===========================================================================
# handoff.mk : hand-off views of both levels and their read-back checks
# ===========================================================================

.PHONY: handoff handoff-views handoff-check handoff-check-lef handoff-check-liberty handoff-check-timing

HANDOFF_TILE   ?= build/icp_tile
HANDOFF_TOP    ?= build/icp_top
HANDOFF_DIR    ?= build/handoff
HANDOFF_TILE_REPORT ?= build/signoff/icp_tile/report.json
HANDOFF_TOP_REPORT  ?= build/signoff/icp_top/report.json

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_LIBERTY := $(HANDOFF_WORK)/liberty
TECH_LEF        := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
SEQ_LIBERTY     := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib)

H_TILE := $(HANDOFF_DIR)/icp_tile
H_TOP  := $(HANDOFF_DIR)/icp_top

define handoff_level_views
$(1)/$(2).gds $(1)/$(2).v \
$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(mode)_$(corner).sdc)) \
$(1)/$(2).lef
endef

HANDOFF_VIEWS := $(call handoff_level_views,$(H_TILE),icp_tile) $(call handoff_level_views,$(H_TOP),icp_top)

handoff: handoff-views handoff-check
handoff-views: $(HANDOFF_VIEWS)
handoff-check: handoff-check-lef handoff-check-liberty handoff-check-timing

# ---------------------------------------------------------------------------
# Copies of the final databases' outputs
# ---------------------------------------------------------------------------

# ASAP7 has one extraction rule set, so every corner reads the same SPEF
# (sign-off's own per-corner SPEFs are identical as well)
define handoff_copies
$(2)/$(3).gds: $(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(3).v: $(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(3)_%.spef: $(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copies,$(HANDOFF_TILE),$(H_TILE),icp_tile))
$(eval $(call handoff_copies,$(HANDOFF_TOP),$(H_TOP),icp_top))

# The tile's abstract and Liberty are the ones the top was signed off with
$(H_TILE)/icp_tile.lef: $(HANDOFF_TILE)/icp_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(H_TILE)/icp_tile_%.lib: $(HANDOFF_TILE)/icp_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Top abstract and Liberty
# ---------------------------------------------------------------------------

$(H_TOP)/icp_top.lef: $(HANDOFF_TOP)/final.odb flow/handoff/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call run_stage,$(HANDOFF_WORK)/abstract_icp_top.log,DESIGN=icp_top HANDOFF_DB=$< HANDOFF_LEF=$@ \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit flow/handoff/abstract.tcl)

# One session per corner
$(H_TOP)/icp_top_%.lib: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef flow/handoff/views.tcl \
                        flow/handoff/port_pins.tcl flow/handoff/view_limits.py $(HANDOFF_TILE)/icp_tile.lef $(HANDOFF_TILE)/icp_tile_%.lib constraints/icp_top.sdc
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call run_stage,$(HANDOFF_WORK)/views_icp_top_$*.log,DESIGN=icp_top BUILD_DIR=$(HANDOFF_WORK) CORNERS=$* \
	  TILE_LEF=$(HANDOFF_TILE)/icp_tile.lef TILE_LIBERTY=$(HANDOFF_TILE)/icp_tile_%s.lib \
	  HANDOFF_DB=$< HANDOFF_SPEF=$(HANDOFF_TOP)/final.spef HANDOFF_LIB=$@ \
	  HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/views_icp_top_$*.sdc PYTHON=$(PYTHON) \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit flow/handoff/views.tcl)

# ---------------------------------------------------------------------------
# SDC by mode
# ---------------------------------------------------------------------------

$(HANDOFF_LIBERTY)/stamp: flow/handoff/clock_gate_liberty.py $(SEQ_LIBERTY)
	$(PYTHON) flow/handoff/clock_gate_liberty.py --out $(@D) $(SEQ_LIBERTY)
	@touch $@

# Written by the timing session once the project's SDC, helper included,
# has set the port delays against this layout's clock arrivals. One file
# a mode and corner, since the reference register of each clock is chosen
# at each corner.
define handoff_sdc
$(2)/$(3)_$(4)_$(5).sdc: $(1)/final.odb $(1)/final.spef $(HANDOFF_LIBERTY)/stamp \
                         flow/handoff/constraints.tcl flow/handoff/session.tcl \
                         constraints/$(3).sdc constraints/$(3)_$(4).sdc $(6)
	@mkdir -p $$(@D)
	$$(call run_stage,$(HANDOFF_WORK)/sdc_$(3)_$(4)_$(5).log,DESIGN=$(3) HANDOFF_MODE=$(4) HANDOFF_CORNER=$(5) \
	  HANDOFF_DB=$(1)/final.odb HANDOFF_SPEF=$(1)/final.spef HANDOFF_SDC=$$(abspath $$@) \
	  HANDOFF_LIBERTY=$$(abspath $(HANDOFF_LIBERTY)) TILE_LIBERTY=$$(abspath $(HANDOFF_TILE))/icp_tile_%s.lib \
	  $$(OPENROAD) -no_init -no_splash -threads 2 -exit flow/handoff/constraints.tcl)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(HANDOFF_TILE),$(H_TILE),icp_tile,$(mode),$(corner),))\
  $(eval $(call handoff_sdc,$(HANDOFF_TOP),$(H_TOP),icp_top,$(mode),$(corner),$(HANDOFF_TILE)/icp_tile_$(corner).lib))))

# ---------------------------------------------------------------------------
# Read-back checks
# ---------------------------------------------------------------------------

handoff-check-lef: $(H_TILE)/icp_tile.lef $(H_TOP)/icp_top.lef
	$(PYTHON) flow/handoff/check_lef.py --lef $(H_TILE)/icp_tile.lef --def $(HANDOFF_TILE)/final.def \
	  --tech-lef $(TECH_LEF) --design icp_tile --side south
	$(PYTHON) flow/handoff/check_lef.py --lef $(H_TOP)/icp_top.lef --def $(HANDOFF_TOP)/final.def \
	  --tech-lef $(TECH_LEF) --design icp_top --side west --every-layer

# The tile's views were written from views_CORNER.sdc in its build folder
handoff-check-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(H_TILE)/icp_tile_$(corner).lib \
                         $(H_TILE)/icp_tile_$(corner).spef $(H_TOP)/icp_top_$(corner).lib $(H_TOP)/icp_top_$(corner).spef)
	$(PYTHON) flow/handoff/check_liberty.py --design icp_tile --database $(HANDOFF_TILE)/final.odb \
	  --liberty '$(H_TILE)/icp_tile_%s.lib' --spef '$(H_TILE)/icp_tile_%s.spef' \
	  --view-sdc '$(HANDOFF_TILE)/views_%s.sdc' --out $(HANDOFF_WORK)/checks
	$(PYTHON) flow/handoff/check_liberty.py --design icp_top --database $(HANDOFF_TOP)/final.odb \
	  --liberty '$(H_TOP)/icp_top_%s.lib' --spef '$(H_TOP)/icp_top_%s.spef' \
	  --view-sdc '$(HANDOFF_WORK)/views_icp_top_%s.sdc' --tile-lef $(H_TILE)/icp_tile.lef \
	  --tile-liberty '$(H_TILE)/icp_tile_%s.lib' --out $(HANDOFF_WORK)/checks

handoff-check-timing: $(HANDOFF_VIEWS) $(HANDOFF_LIBERTY)/stamp
	$(PYTHON) flow/handoff/check_timing.py --design icp_tile --database $(HANDOFF_TILE)/final.odb \
	  --netlist $(H_TILE)/icp_tile.v --spef '$(H_TILE)/icp_tile_%s.spef' --sdc '$(H_TILE)/icp_tile_{mode}_{corner}.sdc' \
	  --liberty-dir $(HANDOFF_LIBERTY) --report $(HANDOFF_TILE_REPORT) --out $(HANDOFF_WORK)/checks
	$(PYTHON) flow/handoff/check_timing.py --design icp_top --database $(HANDOFF_TOP)/final.odb \
	  --netlist $(H_TOP)/icp_top.v --spef '$(H_TOP)/icp_top_%s.spef' --sdc '$(H_TOP)/icp_top_{mode}_{corner}.sdc' \
	  --liberty-dir $(HANDOFF_LIBERTY) --tile-liberty '$(H_TILE)/icp_tile_%s.lib' \
	  --report $(HANDOFF_TOP_REPORT) --out $(HANDOFF_WORK)/checks
