# ============================================================================
# Makefile
# Murre-KPC implementation flow, tile and cluster
# ============================================================================
# A stage is redone when the content of its inputs changes. Each stage keeps
# a sum of its inputs, which is rewritten only when it differs, and the
# stage's products depend on that sum alone.

# Where the machine keeps the ASAP7 platform and kits, unless set already
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

include tools/tools.mk
include tools/sim.mk
include tools/flat.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD      := build
BUILD_REAL  = $(realpath $(BUILD))
TILE       := $(BUILD)/tile
CLUSTER    := $(BUILD)/cluster
OPENROAD   := openroad -threads $(THREADS)

export SIGNOFF_MODE := func

.PHONY: all help FORCE
all: tile-place tile-views cluster-place

help:
	@echo "tile-synth tile-floorplan tile-pdn tile-scan tile-gplace tile-stitch tile-place"
	@echo "tile-abstract tile-views"
	@echo "tile-cts tile-groute tile-route tile-eco tile-final tile-gds tile-handoff"
	@echo "cluster-synth cluster-floorplan cluster-pdn cluster-scan cluster-gplace cluster-stitch cluster-place"
	@echo "cluster-cts cluster-groute cluster-route cluster-eco cluster-final cluster-gds"
	@echo "handoff handoff-netlist-check handoff-netlist-fails handoff-compare handoff-compare-fails"
	@echo "hold-count correlation correlation-fails flat-timing flat-check macro-clocks macro-clocks-fails"
	@echo "eq check-floorplan flow-fails check-floorplan-fails clean-tile clean-cluster"
	@echo "tile-eco-revision tile-eco-spare cluster-eco-revision eco-fails eco-pictures"
	@echo "signoff-eco-revision signoff-eco-spare flat-eco-revision"

# ============================================================================
# Sources
# ============================================================================
# Packages first, then the other files of each folder in name order. The
# macro models in rtl/models serve simulation only.

rtl_files = $(sort $(wildcard $(1)/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv)))

COMMON_RTL  := $(call rtl_files,rtl/common)
TILE_RTL    := $(COMMON_RTL) $(call rtl_files,rtl/tile)
CLUSTER_RTL := $(COMMON_RTL) $(call rtl_files,rtl/spine) $(call rtl_files,rtl/cluster)

# ============================================================================
# Content sums
# ============================================================================
# $(1) input files, $(2) words that also count (commands, versions), $(3) a
# settings file, $(4) the titles of its sections that the stage reads (words,
# with _ for a space). The lines ahead of the first section always count.
# The rule under a title closes it, so a comment that follows is no title.

settings_text = awk -v want='$(2)' 'BEGIN { n = split(want, w, " "); for (i = 1; i <= n; i++) k[w[i]] = 1; keep = 1 } \
    /^\# =+$$/ { if (!closing) rule = 1; closing = 0; next } \
    rule && /^\# / { title = substr($$0, 3); gsub(/ /, "_", title); keep = (title in k) || NR < 4; rule = 0; closing = 1; next } \
    { rule = 0; closing = 0 } keep' $(1)

define content_sum
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); \
	  for file in $(1); do printf '%s %s\n' "$$(sha256sum < $$file | cut -c1-64)" "$$file"; done; \
	  $(if $(3),printf '%s %s\n' "$$($(call settings_text,$(3),$(4)) | sha256sum | cut -c1-64)" "$(3) $(4)";) \
	} > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# $(1) log file, $(2) the command, whose time is kept
define timed
	@mkdir -p $(dir $(1)) $(firstword $(subst /logs/, ,$(1)))/reports
	@start=$$(date +%s); echo "$(notdir $(basename $(1)))"; \
	if ! $(2) > $(1) 2>&1; then tail -25 $(1); echo "failed: see $(1)"; exit 1; fi; \
	printf '%-24s %6d s\n' "$(notdir $(basename $(1)))" $$(( $$(date +%s) - start )) \
	    >> $(firstword $(subst /logs/, ,$(1)))/reports/runtimes.txt
endef

FLOW_COMMON := flow/platform.tcl flow/load.tcl flow/checks.tcl flow/spares.tcl flow/repair.tcl flow/extract.tcl $(LAYOUT_HOOKS)

# Settings sections that each stage reads. Clock_plan feeds every stage's
# timing through flow/LEVEL/timing.tcl.
SECTIONS_synth        := Synthesis
SECTIONS_2_floorplan  := Floorplan
SECTIONS_3_pdn        := Floorplan Power_grid
SECTIONS_4_scan       := Scan
SECTIONS_5_gplace     := Placement
SECTIONS_6_stitch     := Scan
SECTIONS_7_place      := Placement
SECTIONS_timing_place := Floorplan Timing_report

# ============================================================================
# Layout stages
# ============================================================================
# $(1) level, $(2) stage stem, $(3) script, $(4) input (netlist or database),
# $(5) further inputs (block views), $(6) product, the stem's database unless
# given, $(7) corner of the timing views, ss unless given

define layout_stage
$(BUILD)/$(1)/$(2).sum: $(4) $(5) FORCE
	$$(call content_sum,$(4) $(5) $(3) $$(FLOW_COMMON) $$(wildcard flow/$(1)/timing.tcl) constraints/$(1).sdc,$$(LAYOUT_VERSION) $$(RUN_LAYOUT) $(7),flow/$(1)/settings.tcl,$$(SECTIONS_$(2)) Clock_plan)

$(or $(6),$(BUILD)/$(1)/$(2).odb): $(BUILD)/$(1)/$(2).sum
	$$(call timed,$(BUILD)/$(1)/logs/$(2).log,FLOW_LEVEL=$(1) FLOW_IN=$(4) FLOW_OUT=$(BUILD)/$(1)/$(2) FLOW_CORNER="$(or $(7),ss)" \
	    FLOW_BLOCK_LEFS="$$(filter %.lef,$(5))" FLOW_BLOCK_LIBS="$$(filter %.lib,$(5))" $$(RUN_LAYOUT) $(3))
endef

# ============================================================================
# Tile
# ============================================================================

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-gplace tile-stitch tile-place
.PHONY: tile-abstract tile-views

tile-synth:     $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn:       $(TILE)/3_pdn.odb
tile-scan:      $(TILE)/4_scan.odb
tile-gplace:    $(TILE)/5_gplace.odb
tile-stitch:    $(TILE)/6_stitch.odb
tile-place:     $(TILE)/7_place.odb $(TILE)/reports/timing_place.rpt
tile-abstract:  $(TILE)/views/murre_tile.lef
tile-views:     $(TILE)/views/murre_tile_ss.lib $(TILE)/views/murre_tile_tt.lib $(TILE)/views/murre_tile_ff.lib

$(TILE)/1_synth.sum: FORCE
	$(call content_sum,$(TILE_RTL) $(SYNTHESIS_FILES) flow/platform.tcl constraints/tile.sdc,$(SYNTHESIS_VERSION) $(RUN_SYNTHESIS),flow/tile/settings.tcl,$(SECTIONS_synth))

$(TILE)/1_synth.v: $(TILE)/1_synth.sum
	@rm -rf $(TILE)/1_synth_stages
	$(call timed,$(TILE)/logs/1_synth.log,SYNTH_LEVEL=tile SYNTH_FILES="$(TILE_RTL)" SYNTH_NETLIST=$@ \
	    SYNTH_STAGES=$(TILE)/1_synth_stages SYNTH_REPORTS=$(TILE)/reports $(RUN_SYNTHESIS))

$(eval $(call layout_stage,tile,2_floorplan,flow/tile/floorplan.tcl,$(TILE)/1_synth.v))
$(eval $(call layout_stage,tile,3_pdn,flow/tile/pdn.tcl,$(TILE)/2_floorplan.odb))
$(eval $(call layout_stage,tile,4_scan,flow/scan_swap.tcl,$(TILE)/3_pdn.odb))
$(eval $(call layout_stage,tile,5_gplace,flow/global_place.tcl,$(TILE)/4_scan.odb))
$(eval $(call layout_stage,tile,6_stitch,flow/scan_stitch.tcl,$(TILE)/5_gplace.odb))
$(eval $(call layout_stage,tile,7_place,flow/detail_place.tcl,$(TILE)/6_stitch.odb))
$(eval $(call layout_stage,tile,timing_place,flow/report.tcl,$(TILE)/7_place.odb,,$(TILE)/reports/timing_place.rpt))

# Views for the cluster: the abstract from the floorplan with its grid, and
# one timing view of the placed tile for each corner.
$(eval $(call layout_stage,tile,views/murre_tile,flow/tile/abstract.tcl,$(TILE)/3_pdn.odb,,$(TILE)/views/murre_tile.lef))
$(foreach corner,ss tt ff,$(eval $(call layout_stage,tile,views/murre_tile_$(corner),flow/tile/views.tcl,$(TILE)/7_place.odb,,$(TILE)/views/murre_tile_$(corner).lib,$(corner))))

# ============================================================================
# Tile, clock tree to GDS
# ============================================================================
# Repair behind the tree times SS and FF together. The ECO stage works on
# the routed database, and the final stage extracts it for the views.

.PHONY: tile-cts tile-groute tile-route tile-eco tile-final tile-gds tile-handoff

SECTIONS_8_cts     := Placement Clock_tree
SECTIONS_9_groute  := Floorplan Placement Clock_tree Routing
SECTIONS_10_route  := Floorplan Routing
SECTIONS_11_eco    := Floorplan Placement Routing ECO
SECTIONS_12_final  := Floorplan Placement

tile-cts:     $(TILE)/8_cts.odb
tile-groute:  $(TILE)/9_groute.odb
tile-route:   $(TILE)/10_route.odb
tile-eco:     $(TILE)/11_eco.odb
tile-final:   $(TILE)/12_final.odb
tile-gds:     $(TILE)/handoff/murre_tile.gds
tile-handoff: $(addprefix $(TILE)/handoff/murre_tile,.lef _ss.lib _tt.lib _ff.lib .gds .v .spef _insertion.tcl)

$(eval $(call layout_stage,tile,8_cts,flow/tile/cts.tcl,$(TILE)/7_place.odb,,,ss ff))
$(eval $(call layout_stage,tile,9_groute,flow/global_route.tcl,$(TILE)/8_cts.odb,,,ss ff))
$(eval $(call layout_stage,tile,10_route,flow/detail_route.tcl,$(TILE)/9_groute.odb,,,ss ff))
$(eval $(call layout_stage,tile,11_eco,flow/eco.tcl,$(TILE)/10_route.odb,,,ss ff))
$(eval $(call layout_stage,tile,12_final,flow/final.tcl,$(TILE)/11_eco.odb,,,ss ff))

$(TILE)/12_final.def $(TILE)/12_final.v $(TILE)/12_final.spef: $(TILE)/12_final.odb ;

# ============================================================================
# GDS
# ============================================================================
# KLayout streams the routed DEF with the platform's layer map and merges
# the cells' layouts. The SRAMs have no layout of their own and stay empty.

ASAP7       := $(FLOW_HOME)/platforms/asap7
KLAYOUT     := klayout
GDS_TECH    := $(ASAP7)/KLayout/asap7.lyt
GDS_LEFS    := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ASAP7)/lef/fakeram7_256x32.lef $(ASAP7)/lef/fakeregfile_64x64.lef
GDS_CELLS   := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY   := fake.*

# $(1) log, $(2) DEF, $(3) top, $(4) further LEFs, $(5) further GDS, $(6) product
define stream_gds
	$(call timed,$(1),$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(2) -rd top=$(3) -rd tech_file=$(GDS_TECH) \
	    -rd lef_files="$(GDS_LEFS) $(4)" -rd gds_files="$(GDS_CELLS) $(5)" -rd allow_empty='$(GDS_EMPTY)' -rd out_file=$(6))
endef

$(TILE)/handoff/murre_tile.gds: $(TILE)/12_final.def flow/gds.py
	@mkdir -p $(@D)
	$(call stream_gds,$(TILE)/logs/gds.log,$<,murre_tile,,,$@)

# ============================================================================
# Hand-off views
# ============================================================================
# The abstract and one timing view a corner of the routed tile, each view in
# a session with its corner alone, with the netlist and parasitics beside
# them.

$(eval $(call layout_stage,tile,handoff/murre_tile,flow/tile/abstract.tcl,$(TILE)/12_final.odb,,$(TILE)/handoff/murre_tile.lef))
$(foreach corner,ss tt ff,$(eval $(call layout_stage,tile,handoff/murre_tile_$(corner),flow/tile/handoff.tcl,$(TILE)/12_final.odb,$(TILE)/12_final.spef flow/view_bound.tcl,$(TILE)/handoff/murre_tile_$(corner).lib,$(corner))))

$(TILE)/handoff/murre_tile.v: $(TILE)/12_final.v
	@mkdir -p $(@D)
	cp $< $@
$(TILE)/handoff/murre_tile.spef: $(TILE)/12_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(TILE)/handoff/murre_tile_insertion.tcl: $(TILE)/12_final.odb
	@mkdir -p $(@D)
	cp $(TILE)/reports/clock_insertion.tcl $@

# ============================================================================
# Cluster
# ============================================================================

.PHONY: cluster-synth cluster-floorplan cluster-pdn cluster-scan cluster-gplace cluster-stitch cluster-place

TILE_VIEWS := $(TILE)/views/murre_tile.lef $(TILE)/views/murre_tile_ss.lib

cluster-synth:     $(CLUSTER)/1_synth.v
cluster-floorplan: $(CLUSTER)/2_floorplan.odb
cluster-pdn:       $(CLUSTER)/3_pdn.odb
cluster-scan:      $(CLUSTER)/4_scan.odb
cluster-gplace:    $(CLUSTER)/5_gplace.odb
cluster-stitch:    $(CLUSTER)/6_stitch.odb
cluster-place:     $(CLUSTER)/7_place.odb $(CLUSTER)/reports/timing_place.rpt

$(CLUSTER)/1_synth.sum: $(TILE_VIEWS) FORCE
	$(call content_sum,$(CLUSTER_RTL) $(TILE_VIEWS) $(SYNTHESIS_FILES) flow/platform.tcl constraints/cluster.sdc,$(SYNTHESIS_VERSION) $(RUN_SYNTHESIS),flow/cluster/settings.tcl,$(SECTIONS_synth))

$(CLUSTER)/1_synth.v: $(CLUSTER)/1_synth.sum
	@rm -rf $(CLUSTER)/1_synth_stages
	$(call timed,$(CLUSTER)/logs/1_synth.log,SYNTH_LEVEL=cluster SYNTH_FILES="$(CLUSTER_RTL)" SYNTH_NETLIST=$@ \
	    SYNTH_BLOCK_LIBS="$(filter %.lib,$(TILE_VIEWS))" SYNTH_BLOCK_LEFS="$(filter %.lef,$(TILE_VIEWS))" \
	    SYNTH_STAGES=$(CLUSTER)/1_synth_stages SYNTH_REPORTS=$(CLUSTER)/reports $(RUN_SYNTHESIS))

# Moves after global placement
CLUSTER_PLACE_MOVES := flow/cluster/upbus.tcl flow/cluster/downbus.tcl flow/cluster/foot_registers.tcl \
                       flow/cluster/port_registers.tcl

$(eval $(call layout_stage,cluster,2_floorplan,flow/cluster/floorplan.tcl,$(CLUSTER)/1_synth.v,$(TILE_VIEWS)))
$(eval $(call layout_stage,cluster,3_pdn,flow/cluster/pdn.tcl,$(CLUSTER)/2_floorplan.odb,$(TILE_VIEWS)))
$(eval $(call layout_stage,cluster,4_scan,flow/scan_swap.tcl,$(CLUSTER)/3_pdn.odb,$(TILE_VIEWS)))
$(eval $(call layout_stage,cluster,5_gplace,flow/global_place.tcl,$(CLUSTER)/4_scan.odb,$(TILE_VIEWS) $(CLUSTER_PLACE_MOVES)))
$(eval $(call layout_stage,cluster,6_stitch,flow/scan_stitch.tcl,$(CLUSTER)/5_gplace.odb,$(TILE_VIEWS)))
$(eval $(call layout_stage,cluster,7_place,flow/detail_place.tcl,$(CLUSTER)/6_stitch.odb,$(TILE_VIEWS)))
$(eval $(call layout_stage,cluster,timing_place,flow/report.tcl,$(CLUSTER)/7_place.odb,$(TILE_VIEWS),$(CLUSTER)/reports/timing_place.rpt))

# ============================================================================
# Cluster, clock tree to GDS
# ============================================================================
# From the tree on, the cluster reads the routed tile's views and its
# published insertion delay. Its abstract equals the floorplan's.

.PHONY: cluster-cts cluster-groute cluster-route cluster-eco cluster-final cluster-gds

TILE_HANDOFF := $(TILE)/handoff/murre_tile.lef $(TILE)/handoff/murre_tile_ss.lib $(TILE)/handoff/murre_tile_ff.lib \
                $(TILE)/handoff/murre_tile_insertion.tcl

cluster-cts:    $(CLUSTER)/8_cts.odb
cluster-groute: $(CLUSTER)/9_groute.odb
cluster-route:  $(CLUSTER)/10_route.odb
cluster-eco:    $(CLUSTER)/11_eco.odb
cluster-final:  $(CLUSTER)/12_final.odb
cluster-gds:    $(CLUSTER)/murre_cluster.gds

$(eval $(call layout_stage,cluster,8_cts,flow/cluster/cts.tcl,$(CLUSTER)/7_place.odb,$(TILE_HANDOFF) flow/cluster/balance.tcl flow/cluster/port_registers.tcl,,ss ff))
$(eval $(call layout_stage,cluster,9_groute,flow/global_route.tcl,$(CLUSTER)/8_cts.odb,$(TILE_HANDOFF) flow/cluster/balance.tcl flow/cluster/rebalance.tcl,,ss ff))
$(eval $(call layout_stage,cluster,10_route,flow/detail_route.tcl,$(CLUSTER)/9_groute.odb,$(TILE_HANDOFF),,ss ff))
$(eval $(call layout_stage,cluster,11_eco,flow/eco.tcl,$(CLUSTER)/10_route.odb,$(TILE_HANDOFF),,ss ff))
$(eval $(call layout_stage,cluster,12_final,flow/final.tcl,$(CLUSTER)/11_eco.odb,$(TILE_HANDOFF),,ss ff))

$(CLUSTER)/12_final.def $(CLUSTER)/12_final.v $(CLUSTER)/12_final.spef: $(CLUSTER)/12_final.odb ;

$(CLUSTER)/murre_cluster.gds: $(CLUSTER)/12_final.def $(TILE)/handoff/murre_tile.lef $(TILE)/handoff/murre_tile.gds flow/gds.py
	$(call stream_gds,$(CLUSTER)/logs/gds.log,$<,murre_cluster,$(TILE)/handoff/murre_tile.lef,$(TILE)/handoff/murre_tile.gds,$@)

# ============================================================================
# Feed points
# ============================================================================
# The supply feed points of both sign-off configurations follow from the
# cluster's power grid and the tile's abstract. feed-points writes them into
# signoff/, and feed-points-current fails when the committed files differ
# from those of the present layouts.

.PHONY: feed-points feed-points-current
FEED_FILES := tile.r0.toml tile.my.toml cluster.power.toml

# $(1) folder for the files
define write_feed_points
	@mkdir -p $(1)
	FEED_TILE_LEF=$(TILE)/views/murre_tile.lef FEED_CLUSTER_DEF=$(CLUSTER)/3_pdn.def FEED_OUT=$(1) \
	    $(OPENROAD) -no_splash -exit scripts/feed_points.tcl
endef

feed-points: $(TILE)/views/murre_tile.lef $(CLUSTER)/3_pdn.odb
	$(call write_feed_points,signoff)

feed-points-current: $(TILE)/views/murre_tile.lef $(CLUSTER)/3_pdn.odb
	$(call write_feed_points,$(BUILD)/feed_points)
	@for file in $(FEED_FILES); do \
	    if ! cmp -s $(BUILD)/feed_points/$$file signoff/$$file; then \
	        echo "feed points: signoff/$$file differs from the layout's, run make feed-points"; exit 1; fi; \
	done
	@echo "feed points: signoff/ holds the present layout's"

# ============================================================================
# Equivalence
# ============================================================================
# The tile's last placed netlist against its RTL. EQ_STAGE picks an earlier
# stage with stitched chains.

.PHONY: eq
EQ_STAGE ?= 7_place

eq: $(TILE)/$(EQ_STAGE).odb $(TILE)/1_synth.v
	$(call run_equivalence,tile,$(BUILD_REAL)/tile/eq,$(TILE)/$(EQ_STAGE).odb,$(TILE)/1_synth_stages,$(TILE_RTL),scan_out*)

# ============================================================================
# Floorplan and scan check
# ============================================================================

.PHONY: check-floorplan check-floorplan-tile check-floorplan-cluster check-floorplan-fails

check-floorplan: check-floorplan-tile check-floorplan-cluster

check-floorplan-tile: $(TILE)/7_place.def
	CHECK_LEVEL=tile CHECK_DEF=$< CHECK_REPORT=$(TILE)/reports/check_floorplan.rpt \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-cluster: $(CLUSTER)/7_place.def $(TILE_VIEWS)
	CHECK_LEVEL=cluster CHECK_DEF=$< CHECK_BLOCK_LEFS="$(filter %.lef,$(TILE_VIEWS))" \
	    CHECK_REPORT=$(CLUSTER)/reports/check_floorplan.rpt \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The same targets on the routed levels, with the routed utilization target
.PHONY: check-floorplan-final check-floorplan-final-fails
check-floorplan-final: $(TILE)/12_final.def $(CLUSTER)/12_final.def $(TILE)/handoff/murre_tile.lef
	CHECK_LEVEL=tile CHECK_STAGE=final CHECK_DEF=$(TILE)/12_final.def CHECK_REPORT=$(TILE)/reports/check_floorplan_final.rpt \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=cluster CHECK_STAGE=final CHECK_DEF=$(CLUSTER)/12_final.def CHECK_BLOCK_LEFS=$(TILE)/handoff/murre_tile.lef \
	    CHECK_REPORT=$(CLUSTER)/reports/check_floorplan_final.rpt $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The routed tile with its flops grown must fail the utilization target.
check-floorplan-final-fails: $(TILE)/12_final.def
	@rm -rf $(CASES)/check_util_final && mkdir -p $(CASES)/check_util_final
	sed -f tests/cases/check_util_flops.sed $< > $(CASES)/check_util_final/final.def
	@if cmp -s $< $(CASES)/check_util_final/final.def; then echo "check_util_final: the edit changed nothing"; exit 1; fi
	@if CHECK_LEVEL=tile CHECK_STAGE=final CHECK_DEF=$(CASES)/check_util_final/final.def \
	    CHECK_REPORT=$(CASES)/check_util_final/check.rpt $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(CASES)/check_util_final/run.log 2>&1; then echo "check_util_final: the check passed, but must fail"; exit 1; fi
	@grep -Eq '^utilization +FAIL .*when final' $(CASES)/check_util_final/check.rpt || \
	    { tail -5 $(CASES)/check_util_final/run.log; echo "check_util_final: failed without the expected line"; exit 1; }
	@echo "check_util_final: failed as expected ($$(grep -E '^utilization' $(CASES)/check_util_final/check.rpt | cut -c1-110))"

# ============================================================================
# Failure cases
# ============================================================================
# Each case must stop its stage with the message named here. A case that
# passes, or fails otherwise, fails the target.

FLOW_CASES := unmatched_constraint unconstrained_endpoint macro_overlap open_supply

CASE_unmatched_constraint   := flow/tile/floorplan.tcl $(TILE)/1_synth.v
CASE_unconstrained_endpoint := flow/tile/floorplan.tcl $(TILE)/1_synth.v
CASE_macro_overlap          := flow/tile/floorplan.tcl $(TILE)/1_synth.v
CASE_open_supply            := flow/tile/pdn.tcl       $(TILE)/2_floorplan.odb

MESSAGE_unmatched_constraint   := constraints: .*not found
MESSAGE_unconstrained_endpoint := check_setup: the design has untimed parts
MESSAGE_macro_overlap          := floorplan: (cannot place|.*overlap)
MESSAGE_open_supply            := supply: the grid of VDD is broken

define flow_case
.PHONY: flow-fails-$(1)
flow-fails: flow-fails-$(1)
flow-fails-$(1): $(word 2,$(CASE_$(1)))
	@rm -rf $(BUILD)/flowtest/cases/$(1) && mkdir -p $(BUILD)/flowtest/cases/$(1)
	@if FLOW_LEVEL=tile FLOW_IN=$(word 2,$(CASE_$(1))) FLOW_OUT=$(BUILD)/flowtest/cases/$(1)/out \
	    FLOW_OVERRIDES=tests/cases/flow_$(1).tcl $$(RUN_LAYOUT) $(word 1,$(CASE_$(1))) \
	    > $(BUILD)/flowtest/cases/$(1)/run.log 2>&1; then \
	    echo "$(1): the stage passed, but must fail"; exit 1; \
	fi
	@if ! grep -Eq '$(MESSAGE_$(1))' $(BUILD)/flowtest/cases/$(1)/run.log; then \
	    echo "$(1): failed without the expected message"; tail -5 $(BUILD)/flowtest/cases/$(1)/run.log; exit 1; \
	fi
	@echo "$(1): stopped as expected ($$$$(grep -Eo '$(MESSAGE_$(1)).*' $(BUILD)/flowtest/cases/$(1)/run.log | head -1 | cut -c1-100))"
endef

.PHONY: flow-fails
$(foreach case,$(FLOW_CASES),$(eval $(call flow_case,$(case))))

# The floorplan check must fail on each placed level edited as below: a
# tile with one IRF macro turned, its flops grown or its cells in SLVT, and
# a cluster with a cell or a pin in the keep-out, its lowest row moved down
# or a pin on M8, and a tile with its spare groups moved to one corner. Each
# case names its level, its edit and the report line.

CASES := $(BUILD)/flowtest/cases

CHECK_CASES := check_irf_orientation check_util_flops check_slvt_cells \
               check_keepout_cell check_keepout_pin check_channel_row check_pin_layer check_spare_reach

CHECK_CASE_check_irf_orientation := tile    tests/cases/check_irf_orientation.sed
CHECK_CASE_check_util_flops      := tile    tests/cases/check_util_flops.sed
CHECK_CASE_check_slvt_cells      := tile    tests/cases/check_slvt_cells.sed
CHECK_CASE_check_keepout_cell    := cluster tests/cases/check_keepout_cell.awk
CHECK_CASE_check_keepout_pin     := cluster tests/cases/check_keepout_pin.awk
CHECK_CASE_check_channel_row     := cluster tests/cases/check_channel_row.sed
CHECK_CASE_check_pin_layer       := cluster tests/cases/check_pin_layer.awk
CHECK_CASE_check_spare_reach     := tile    tests/cases/check_spare_reach.awk

CHECK_LINE_check_irf_orientation := ^macros +FAIL .*u_irf.u_ram_lo is R0, planned MY
CHECK_LINE_check_util_flops      := ^utilization +FAIL
CHECK_LINE_check_slvt_cells      := ^slvt_share +FAIL
CHECK_LINE_check_keepout_cell    := ^keepout +FAIL .*1 objects inside
CHECK_LINE_check_keepout_pin     := ^keepout +FAIL .*pin m_axi_arvalid
CHECK_LINE_check_channel_row     := ^channels +FAIL .*widest 13\.02 um
CHECK_LINE_check_pin_layer       := ^routing_layers +FAIL .*pin m_axi_arvalid on M8
CHECK_LINE_check_spare_reach     := ^spare_reach +FAIL .*farthest

# $(1) case
define check_case
.PHONY: check-floorplan-fails-$(1)
check-floorplan-fails: check-floorplan-fails-$(1)
check-floorplan-fails-$(1): $(TILE)/7_place.def $(CLUSTER)/7_place.def $(TILE_VIEWS)
	@rm -rf $(CASES)/$(1) && mkdir -p $(CASES)/$(1)
	@level=$(word 1,$(CHECK_CASE_$(1))); edit=$(word 2,$(CHECK_CASE_$(1))); \
	case $$$$edit in \
	    *.sed) sed -f $$$$edit $(BUILD)/$$$$level/7_place.def > $(CASES)/$(1)/placed.def ;; \
	    *.awk) awk -f $$$$edit $(BUILD)/$$$$level/7_place.def > $(CASES)/$(1)/placed.def ;; \
	esac; \
	if cmp -s $(BUILD)/$$$$level/7_place.def $(CASES)/$(1)/placed.def; then \
	    echo "$(1): the edit changed nothing"; exit 1; fi
	@if CHECK_LEVEL=$(word 1,$(CHECK_CASE_$(1))) CHECK_DEF=$(CASES)/$(1)/placed.def \
	    CHECK_BLOCK_LEFS="$(filter %.lef,$(TILE_VIEWS))" CHECK_REPORT=$(CASES)/$(1)/check.rpt \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(CASES)/$(1)/run.log 2>&1; then \
	    echo "$(1): the check passed, but must fail"; exit 1; fi
	@if ! grep -Eq '$(CHECK_LINE_$(1))' $(CASES)/$(1)/check.rpt; then \
	    tail -5 $(CASES)/$(1)/run.log; echo "$(1): failed without the expected line"; exit 1; fi
	@echo "$(1): failed as expected ($$$$(grep -E '$(CHECK_LINE_$(1))' $(CASES)/$(1)/check.rpt | head -1 | cut -c1-110))"
endef

$(foreach case,$(CHECK_CASES),$(eval $(call check_case,$(case))))

# The equivalence job must fail on the placed netlist with one gate changed.
.PHONY: eq-fails
eq-fails: eq
	rm -rf $(BUILD_REAL)/flowtest/cases/eq_gate_swap && mkdir -p $(BUILD_REAL)/flowtest/cases/eq_gate_swap
	cp -r $(BUILD_REAL)/tile/eq/in $(BUILD_REAL)/tile/eq/job.yaml $(BUILD_REAL)/flowtest/cases/eq_gate_swap/
	sed -i -f tests/cases/eq_gate_swap.sed $(BUILD_REAL)/flowtest/cases/eq_gate_swap/in/net.v
	@if cmp -s $(BUILD_REAL)/tile/eq/in/net.v $(BUILD_REAL)/flowtest/cases/eq_gate_swap/in/net.v; then \
	    echo "eq_gate_swap: the edit changed nothing"; exit 1; fi
	@cd $(BUILD_REAL)/flowtest/cases/eq_gate_swap && $(RUN_EQUIVALENCE) > run.log 2>&1; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "eq_gate_swap: exit $$status, but must be 1 (not equivalent)"; exit 1; fi
	@echo "eq_gate_swap: found not equivalent as expected"

# ============================================================================
# Bench and sign-off
# ============================================================================
# Sign-off runs its checks on the committed sources and on the placed DEFs.
# Each run has its own output folder, since a run empties the folder first.

SIGNOFF     := signoff
SIGNOFF_OUT := $(BUILD)/signoff-runs
VERILATOR   := verilator

.PHONY: sram-models signoff-function signoff-early ci

# SRAM models, store then load
sram-models:
	rm -rf $(BUILD)/sram_models && mkdir -p $(BUILD)/sram_models
	$(VERILATOR) --binary --timing -Wno-fatal --top-module sram_models_tb -Mdir $(BUILD)/sram_models/obj \
	    rtl/models/fakeram7_256x32.sv rtl/models/fakeregfile_64x64.sv tests/cases/sram_models_tb.sv \
	    > $(BUILD)/sram_models/build.log 2>&1
	$(BUILD)/sram_models/obj/Vsram_models_tb > $(BUILD)/sram_models/run.log 2>&1
	@grep -v '^- ' $(BUILD)/sram_models/run.log | tail -1 | grep -x 'BENCH PASS'

# Lock, design description, bench and coverage of both levels; mutants on
# the cluster
signoff-function:
	$(SIGNOFF) run signoff/tile.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/tile-function
	$(SIGNOFF) run signoff/cluster.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/cluster-function

# Constraints and taps of both placed levels
signoff-early: tile-place tile-views tile-abstract cluster-place
	$(SIGNOFF) run signoff/tile.toml --early $(TILE)/7_place.def --out $(SIGNOFF_OUT)/tile-early
	$(SIGNOFF) run signoff/cluster.toml --early $(CLUSTER)/7_place.def -D tile_views=$(TILE)/views \
	    --out $(SIGNOFF_OUT)/cluster-early

# Every level to GDS, then the whole sign-off of each level, tile first,
# the project's own checks, flat timing on the sign-off runs' parasitics,
# the hold buffer count, the correlation of the flow's extraction with
# sign-off's and the hand-off views. Runs outside CI; each miss is listed in
# signoff/pending, and the views' comparison, which holds the one listed
# miss, comes last. SIGNOFF_FLAGS=--release applies the release bars to
# both whole runs.
.PHONY: signoff
SIGNOFF_FLAGS ?=
signoff: tile-handoff cluster-gds feed-points-current
	$(SIGNOFF) run signoff/tile.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tile-full
	$(SIGNOFF) run signoff/tile.toml -D placement=my --only ir --out $(SIGNOFF_OUT)/tile-ir-my
	$(SIGNOFF) run signoff/cluster.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cluster-full
	$(MAKE) check-floorplan check-floorplan-final check-floorplan-final-fails check-scan-shift check-fourstate \
	    check-scan-shift-cluster check-scan-shift-cluster-fails
	$(MAKE) flat-timing flat-check flat-check-fails flat-timing-fails
	$(MAKE) macro-clocks-fails macro-clocks hold-count correlation-fails correlation
	$(MAKE) handoff handoff-compare-fails handoff-compare

# Each layout stage writes its DEF beside its database
$(TILE)/%.def: $(TILE)/%.odb ;
$(CLUSTER)/%.def: $(CLUSTER)/%.odb ;

# The checks of every landing
ci: tools-present sram-models signoff-function tile-place eq eq-fails flow-fails check-floorplan check-floorplan-fails \
    check-scan-shift check-scan-shift-fails check-fourstate check-fourstate-fails check-revision check-revision-fails \
    signoff-early

# ============================================================================
# Hold buffers and extraction correlation
# ============================================================================
# hold-count sorts the hold buffers of both routed levels by the class of
# the path that they delay. correlation times each routed level at SS and FF
# on the flow's final extraction and on the global route's estimate, and
# compares the clock at every flop with sign-off's extraction and the worst
# slacks with sign-off's own, from the whole runs.

.PHONY: hold-count correlation
CORRELATION       := $(BUILD)/correlation
CORRELATION_LIMIT := 5.0

hold-count: $(TILE)/12_final.odb $(CLUSTER)/12_final.odb $(TILE)/handoff/murre_tile_ff.lib
	@mkdir -p $(CORRELATION)
	HOLD_SPEF=$(TILE)/12_final.spef HOLD_OUT=$(TILE)/reports/hold_buffers.txt FLOW_LEVEL=tile FLOW_CORNER=ff \
	    FLOW_IN=$(TILE)/12_final.odb FLOW_OUT=$(CORRELATION)/tile/hold $(RUN_LAYOUT) scripts/hold_buffers.tcl \
	    > $(CORRELATION)/hold_tile.log 2>&1
	HOLD_SPEF=$(CLUSTER)/12_final.spef HOLD_OUT=$(CLUSTER)/reports/hold_buffers.txt FLOW_LEVEL=cluster FLOW_CORNER=ff \
	    FLOW_BLOCK_LIBS=$(TILE)/handoff/murre_tile_ff.lib FLOW_IN=$(CLUSTER)/12_final.odb FLOW_OUT=$(CORRELATION)/cluster/hold \
	    $(RUN_LAYOUT) scripts/hold_buffers.tcl > $(CORRELATION)/hold_cluster.log 2>&1
	@for level in tile cluster; do echo "$$level"; cat $(BUILD)/$$level/reports/hold_buffers.txt; done

# ============================================================================
# Macro clock activity
# ============================================================================
# The tile's whole run records the workload's activity for power. Each
# macro clock pin may pass an edge only in a cycle in which its gate's
# enable is high, and a bank or IRF write clock only in a cycle that
# accesses its macro or in reset, when every gate is forced open. The
# check must fail on an activity table in which bank 0 is clocked on every
# cycle without an access.

MACRO_CLOCKS_ACTIVITY := $(SIGNOFF_OUT)/tile-full/activity/activity.tcl
MACRO_CLOCKS_CASE     := $(BUILD)/flowtest/cases/macro_clocks_ungated

.PHONY: macro-clocks macro-clocks-fails
macro-clocks:
	@mkdir -p $(TILE)/reports
	python3 scripts/macro_clocks.py --activity $(MACRO_CLOCKS_ACTIVITY) --out $(TILE)/reports/macro_clocks.txt

macro-clocks-fails:
	@rm -rf $(MACRO_CLOCKS_CASE) && mkdir -p $(MACRO_CLOCKS_CASE)
	@if python3 scripts/macro_clocks.py --activity tests/cases/macro_clocks_ungated.tcl \
	    --out $(MACRO_CLOCKS_CASE)/macro_clocks.txt > $(MACRO_CLOCKS_CASE)/check.log 2>&1; then \
	    echo "macro_clocks_ungated: the check passed, but must fail"; exit 1; fi
	@if ! grep -q 'macro-clocks: u_bank_0.u_ram.clk passes 1.0000 edges a cycle, u_bank_0.u_ram.ce_in is high in 0.0000 and the reset in 0.0027' \
	    $(MACRO_CLOCKS_CASE)/check.log; then \
	    tail -5 $(MACRO_CLOCKS_CASE)/check.log; echo "macro_clocks_ungated: failed without the expected message"; exit 1; fi
	@echo "macro_clocks_ungated: failed as expected"

# $(1) level, $(2) corner, $(3) source name, $(4) database, $(5) parasitics
define correlation_table
$(CORRELATION)/$(1)_$(2)_$(3).tsv: $(4) $(if $(filter estimate,$(5)),,$(5)) scripts/clock_correlation.tcl \
        scripts/timing_session.tcl
	@mkdir -p $$(@D)
	CORR_PARASITICS=$(5) CORR_OUT=$$@ FLOW_LEVEL=$(1) FLOW_CORNER=$(2) FLOW_IN=$(4) FLOW_OUT=$(CORRELATION)/$(1)/x \
	    FLOW_BLOCK_LIBS="$(if $(filter cluster,$(1)),$(TILE)/handoff/murre_tile_$(2).lib)" \
	    $(RUN_LAYOUT) scripts/clock_correlation.tcl > $$(@:.tsv=.log) 2>&1
endef

CORRELATION_PAIRS :=
$(foreach level,tile cluster,$(foreach corner,ss ff,\
    $(eval $(call correlation_table,$(level),$(corner),signoff,$(BUILD)/$(level)/12_final.odb,$(SIGNOFF_OUT)/$(level)-full/parasitics/$(shell echo $(corner) | tr a-z A-Z).spef)) \
    $(eval $(call correlation_table,$(level),$(corner),final,$(BUILD)/$(level)/12_final.odb,$(BUILD)/$(level)/12_final.spef)) \
    $(eval $(call correlation_table,$(level),$(corner),estimate,$(BUILD)/$(level)/9_groute.odb,estimate)) \
    $(eval CORRELATION_PAIRS += $(level)_$(corner))))

# The comparison must fail on a flow table with one flop 6 ps late, and on
# one that lacks a flop, each against the tile's SS table from sign-off.
CORRELATION_CASES := corr_late_flop corr_drop_flop
MESSAGE_corr_late_flop := FAIL, 6.0 ps apart, over 5.0 ps
MESSAGE_corr_drop_flop := FAIL, 1 clock pins in one table only

define correlation_case
.PHONY: correlation-fails-$(1)
correlation-fails-$(1): $(CORRELATION)/tile_ss_signoff.tsv
	@rm -rf $(CASES)/$(1) && mkdir -p $(CASES)/$(1)
	@awk -f tests/cases/$(1).awk $$< > $(CASES)/$(1)/flow.tsv || { echo "$(1): the edit found nothing to change"; exit 1; }
	@if python3 scripts/clock_correlation.py --label $(1) --limit $(CORRELATION_LIMIT) $$< $(CASES)/$(1)/flow.tsv \
	    > $(CASES)/$(1)/run.log 2>&1; then cat $(CASES)/$(1)/run.log; echo "$(1): the comparison passed, but must fail"; exit 1; fi
	@grep -qF '$(MESSAGE_$(1))' $(CASES)/$(1)/run.log || \
	    { cat $(CASES)/$(1)/run.log; echo "$(1): failed without '$(MESSAGE_$(1))'"; exit 1; }
	@echo "$(1): failed as expected ($$$$(grep FAIL $(CASES)/$(1)/run.log))"
endef
$(foreach case,$(CORRELATION_CASES),$(eval $(call correlation_case,$(case))))

.PHONY: correlation-fails
correlation-fails: $(addprefix correlation-fails-,$(CORRELATION_CASES))

correlation: $(foreach pair,$(CORRELATION_PAIRS),$(foreach source,signoff final estimate,$(CORRELATION)/$(pair)_$(source).tsv))
	@status=0; for pair in $(CORRELATION_PAIRS); do \
	    level=$${pair%_*}; corner=$$(echo $${pair#*_} | tr a-z A-Z); \
	    python3 scripts/clock_correlation.py --label "$$pair final" --limit $(CORRELATION_LIMIT) \
	        --report $(SIGNOFF_OUT)/$$level-full/report.json --corner $$corner \
	        $(CORRELATION)/$${pair}_signoff.tsv $(CORRELATION)/$${pair}_final.tsv || status=1; \
	    python3 scripts/clock_correlation.py --label "$$pair estimate" --limit $(CORRELATION_LIMIT) \
	        $(CORRELATION)/$${pair}_signoff.tsv $(CORRELATION)/$${pair}_estimate.tsv || true; \
	done; exit $$status

# ============================================================================
# Clock distribution and estimate records
# ============================================================================
# clock-stages lists the delay and slews of each repeater of the cluster's
# clock on sign-off's extraction and on the global route's estimate, at SS
# and FF. clock-picture draws the routed distribution. rc-layers compares
# each level's wire length and RC by layer, the global route's estimate
# against the routed layout and sign-off's extraction.

.PHONY: clock-stages clock-picture gate-picture rc-layers
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

define clock_stages
$(CORRELATION)/cluster_$(1)_$(2)_stages.txt: $(3) $(if $(filter estimate,$(4)),,$(4)) scripts/clock_stages.tcl \
        scripts/timing_session.tcl
	@mkdir -p $$(@D)
	STAGES_PARASITICS=$(4) STAGES_OUT=$$@ FLOW_LEVEL=cluster FLOW_CORNER=$(1) FLOW_IN=$(3) FLOW_OUT=$(CORRELATION)/cluster/x \
	    FLOW_BLOCK_LIBS=$(TILE)/handoff/murre_tile_$(1).lib $(RUN_LAYOUT) scripts/clock_stages.tcl > $$(@:.txt=.log) 2>&1
CLOCK_STAGES += $(CORRELATION)/cluster_$(1)_$(2)_stages.txt
endef
CLOCK_STAGES :=
$(foreach corner,ss ff,\
    $(eval $(call clock_stages,$(corner),signoff,$(CLUSTER)/12_final.odb,$(SIGNOFF_OUT)/cluster-full/parasitics/$(shell echo $(corner) | tr a-z A-Z).spef)) \
    $(eval $(call clock_stages,$(corner),estimate,$(CLUSTER)/9_groute.odb,estimate)))

clock-stages: $(CLOCK_STAGES)
	@for file in $^; do echo "== $$file"; cat $$file; done

CLOCK_PICTURE_LEFS := $(filter-out %tech_1x_201209.lef,$(GDS_LEFS)) $(TILE)/handoff/murre_tile.lef

$(CLUSTER)/clock_tree.png: $(CLUSTER)/12_final.def $(TILE)/handoff/murre_tile.lef scripts/clock_picture.py scripts/mark_picture.py
	$(PICTURE_PYTHON) scripts/clock_picture.py --def $< $(addprefix --lef ,$(CLOCK_PICTURE_LEFS)) \
	    --net 'clk_trunk*' --net 'clk_branch*' --net 'clk_row_[0-9]' --net 'clk_tiles_*' --net 'clk_foot*' \
	    --mark 'clk_trunk*' --mark 'clk_branch*' --mark 'clk_*tap*' --mark 'clk_foot_chain*' --pixels 500 --png $@

clock-picture: $(CLUSTER)/clock_tree.png

# The tile with its SRAM clock gates and their delay buffers marked
$(TILE)/macro_gates.png: $(TILE)/12_final.def scripts/mark_picture.py
	$(PICTURE_PYTHON) scripts/mark_picture.py --def $< $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(GDS_LEFS))) \
	    --mark 'gates=u_bank_*.u_cg_ram.u_icg,u_irf.u_cg_*.u_icg' --mark 'delays=sram_clock_delay*' --png $@

gate-picture: $(TILE)/macro_gates.png

# $(1) level
define rc_layers
.PHONY: rc-layers-$(1)
rc-layers-$(1): $(BUILD)/$(1)/9_groute.odb $(BUILD)/$(1)/12_final.def
	@mkdir -p $(CORRELATION)/$(1)
	RC_DB=$(BUILD)/$(1)/9_groute.odb RC_OUT=$(CORRELATION)/$(1)_groute_layers.tsv $(RUN_LAYOUT) scripts/rc_layers.tcl \
	    > $(CORRELATION)/$(1)_groute_layers.log 2>&1
	ESTIMATE_SPEF=$(CORRELATION)/$(1)_estimate.spef FLOW_LEVEL=$(1) FLOW_CORNER=ss FLOW_IN=$(BUILD)/$(1)/9_groute.odb \
	    FLOW_OUT=$(CORRELATION)/$(1)/x FLOW_BLOCK_LIBS="$(if $(filter cluster,$(1)),$(TILE)/handoff/murre_tile_ss.lib)" \
	    $(RUN_LAYOUT) scripts/estimate_spef.tcl > $(CORRELATION)/$(1)_estimate_spef.log 2>&1
	python3 scripts/rc_layers.py $(CORRELATION)/$(1)_groute_layers.tsv $(BUILD)/$(1)/12_final.def \
	    $(SIGNOFF_OUT)/$(1)-full/parasitics/SS.spef --rc $(ASAP7)/setRC.tcl --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	    --estimate $(CORRELATION)/$(1)_estimate.spef --rc-out $(CORRELATION)/$(1)_fitted_rc.tcl
endef
$(foreach level,tile cluster,$(eval $(call rc_layers,$(level))))

rc-layers: rc-layers-tile rc-layers-cluster

# ============================================================================
# Housekeeping
# ============================================================================

.PHONY: clean-tile clean-cluster
clean-tile:
	rm -rf $(TILE)
clean-cluster:
	rm -rf $(CLUSTER)

include handoff.mk
include eco.mk
