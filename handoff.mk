# ============================================================================
# handoff.mk
# Hand-off views of both levels, checked and compared
# ============================================================================

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

# KLayout's Python module reads the GDS for the comparison
PYTHON_EXE ?= python3
TCLSH      := tclsh

SDC_VIEW_FILES := flow/sdc_view.tcl flow/platform.tcl

TILE_HANDOFF_VIEWS := $(addprefix $(TILE)/handoff/murre_tile,.gds .lef .v \
                      $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
CLUSTER_HANDOFF_VIEWS := $(addprefix $(CLUSTER)/handoff/murre_cluster,.gds .lef .v \
                         $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                         $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-netlist-check handoff-netlist-fails handoff-compare handoff-compare-fails

handoff: tile-handoff $(TILE_HANDOFF_VIEWS) $(CLUSTER_HANDOFF_VIEWS) handoff-netlist-check

# ============================================================================
# Tile
# ============================================================================
# Parasitics by corner and the constraints of each mode. ASAP7's
# extraction rules hold one RC corner (DensityRate 1 and a single
# DensityModel), so each corner's file is a copy of the final stage's one
# extraction, and the three carry the same values. The constraints are
# timed in a session of the hand-off netlist and parasitics and written
# out as plain SDC.

$(foreach corner,$(HANDOFF_CORNERS),$(TILE)/handoff/murre_tile_$(corner).spef): $(TILE)/12_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(foreach mode,$(HANDOFF_MODES),$(TILE)/handoff/murre_tile_$(mode).sdc): $(TILE)/handoff/murre_tile_%.sdc: \
        $(TILE)/handoff/murre_tile.v $(TILE)/handoff/murre_tile_ss.spef $(SDC_VIEW_FILES) \
        flow/tile/settings.tcl constraints/tile.sdc
	$(call timed,$(TILE)/logs/handoff/murre_tile_$*_sdc.log,SDC_VIEW_LEVEL=tile SDC_VIEW_MODE=$* \
	    SDC_VIEW_NETLIST=$(TILE)/handoff/murre_tile.v SDC_VIEW_SPEF=$(TILE)/handoff/murre_tile_ss.spef \
	    SDC_VIEW_OUT=$@ $(RUN_LAYOUT) flow/sdc_view.tcl)

# ============================================================================
# Cluster
# ============================================================================
# The abstract and one timing view a corner of the routed cluster, each
# view in a session with its corner alone and the tile's view of the same
# corner. The netlist takes the spine as a module of its own, and its
# parasitics name the spine's cells and inner nets below u_spine to match.
# As for the tile, TT and FF parasitics are copies of SS.

SECTIONS_handoff/murre_cluster := Floorplan

$(eval $(call layout_stage,cluster,handoff/murre_cluster,flow/cluster/abstract.tcl,$(CLUSTER)/12_final.odb,,$(CLUSTER)/handoff/murre_cluster.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call layout_stage,cluster,handoff/murre_cluster_$(corner),flow/cluster/handoff.tcl,$(CLUSTER)/12_final.odb,$(CLUSTER)/12_final.spef $(TILE)/handoff/murre_tile_$(corner).lib flow/view_bound.tcl,$(CLUSTER)/handoff/murre_cluster_$(corner).lib,$(corner))))

$(CLUSTER)/handoff/murre_cluster.gds: $(CLUSTER)/murre_cluster.gds
	@mkdir -p $(@D)
	cp $< $@

$(CLUSTER)/handoff/murre_cluster.v $(CLUSTER)/handoff/murre_cluster_ss.spef &: $(CLUSTER)/12_final.v \
        $(CLUSTER)/12_final.spef $(TILE)/12_final.v scripts/handoff_netlist.py
	$(call timed,$(CLUSTER)/logs/handoff/murre_cluster_netlist.log,python3 scripts/handoff_netlist.py split \
	    --flat $(CLUSTER)/12_final.v --tile $(TILE)/12_final.v --out $(CLUSTER)/handoff/murre_cluster.v \
	    --spef $(CLUSTER)/12_final.spef $(CLUSTER)/handoff/murre_cluster_ss.spef)

$(CLUSTER)/handoff/murre_cluster_tt.spef $(CLUSTER)/handoff/murre_cluster_ff.spef: $(CLUSTER)/handoff/murre_cluster_ss.spef
	cp $< $@

$(foreach mode,$(HANDOFF_MODES),$(CLUSTER)/handoff/murre_cluster_$(mode).sdc): $(CLUSTER)/handoff/murre_cluster_%.sdc: \
        $(CLUSTER)/handoff/murre_cluster.v $(CLUSTER)/handoff/murre_cluster_ss.spef $(TILE)/handoff/murre_tile_ss.lib \
        $(SDC_VIEW_FILES) flow/cluster/settings.tcl constraints/cluster.sdc
	$(call timed,$(CLUSTER)/logs/handoff/murre_cluster_$*_sdc.log,SDC_VIEW_LEVEL=cluster SDC_VIEW_MODE=$* \
	    SDC_VIEW_NETLIST=$(CLUSTER)/handoff/murre_cluster.v SDC_VIEW_SPEF=$(CLUSTER)/handoff/murre_cluster_ss.spef \
	    SDC_VIEW_BLOCK_LIBS=$(TILE)/handoff/murre_tile_ss.lib SDC_VIEW_OUT=$@ $(RUN_LAYOUT) flow/sdc_view.tcl)

# ============================================================================
# Netlist check
# ============================================================================
# The hierarchical netlist, flattened, must join exactly the pins that the
# flow's flat netlist joins, net by net. The check must fail on a copy in
# which tiles 0 and 2 trade their clock nets.

NETLIST_CHECK = python3 scripts/handoff_netlist.py check --flat $(CLUSTER)/12_final.v --tile $(TILE)/12_final.v

handoff-netlist-check: $(CLUSTER)/handoff/murre_cluster.v $(CLUSTER)/12_final.v $(TILE)/12_final.v
	$(NETLIST_CHECK) $<

NETLIST_CASE         := $(BUILD)/flowtest/cases/netlist_clock_swap
NETLIST_CASE_MESSAGE := netlist-check: net [^ ]+ \([0-9]+ pins\): not on it in the hierarchy: u_tile_0/clk; on it in the hierarchy only: u_tile_2/clk

handoff-netlist-fails: $(CLUSTER)/handoff/murre_cluster.v $(CLUSTER)/12_final.v $(TILE)/12_final.v
	@rm -rf $(NETLIST_CASE) && mkdir -p $(NETLIST_CASE)
	awk -f tests/cases/netlist_clock_swap.awk $< > $(NETLIST_CASE)/murre_cluster.v
	@if cmp -s $< $(NETLIST_CASE)/murre_cluster.v; then echo "netlist_clock_swap: the edit changed nothing"; exit 1; fi
	@if $(NETLIST_CHECK) $(NETLIST_CASE)/murre_cluster.v > $(NETLIST_CASE)/check.log 2>&1; then \
	    echo "netlist_clock_swap: the check passed, but must fail"; exit 1; fi
	@if ! grep -Eq '$(NETLIST_CASE_MESSAGE)' $(NETLIST_CASE)/check.log; then \
	    tail -5 $(NETLIST_CASE)/check.log; echo "netlist_clock_swap: failed without the expected message"; exit 1; fi
	@echo "netlist_clock_swap: failed as expected ($$(grep -E '$(NETLIST_CASE_MESSAGE)' $(NETLIST_CASE)/check.log | head -1 | cut -c1-150))"

# ============================================================================
# Comparison
# ============================================================================
# Each view is read once against its own layout: the abstract against the
# final DEF and the GDS, each timing view against a timing session of the
# final netlists and parasitics at its corner, and each mode's constraints
# with the hand-off netlist and parasitics against the final report. The
# comparison fails when an arc of a view is earlier than the layout's, a
# check smaller or an early arc later, by more than the tolerance in ps.

COMPARE           := $(BUILD)/handoff-compare
COMPARE_TOLERANCE := 0.1

COMPARE_BLOCK_LEFS_tile    :=
COMPARE_BLOCK_LEFS_cluster := $(TILE)/handoff/murre_tile.lef
COMPARE_BLOCK_LIBS_tile    :=
COMPARE_BLOCK_LIBS_cluster := $(TILE)/handoff/murre_tile_ss.lib

COMPARE_NETLISTS_tile    := $(TILE)/12_final.v
COMPARE_NETLISTS_cluster := $(TILE)/12_final.v $(CLUSTER)/12_final.v

# $(1) log, $(2) command
define compare_run
	@mkdir -p $(dir $(1))
	@if ! $(2) > $(1) 2>&1; then tail -5 $(1); echo "handoff-compare: failed, see $(1)"; exit 1; fi
endef

# $(1) level, $(2) top
define compare_level
$(COMPARE)/$(1)_gds.txt: $(BUILD)/$(1)/handoff/$(2).gds scripts/gds_box.py
	$$(call compare_run,$(COMPARE)/$(1)_gds.log,$(PYTHON_EXE) scripts/gds_box.py --gds $$< --top $(2) \
	    --tech $(GDS_TECH) --out $$@)

$(COMPARE)/$(1)_layout.txt: $(BUILD)/$(1)/handoff/$(2).lef $(BUILD)/$(1)/12_final.def $(COMPARE)/$(1)_gds.txt \
        $(COMPARE_BLOCK_LEFS_$(1)) scripts/view_compare.tcl
	$$(call compare_run,$(COMPARE)/$(1)_layout.log,COMPARE_PART=layout COMPARE_LEVEL=$(1) COMPARE_LEF=$$< \
	    COMPARE_DEF=$(BUILD)/$(1)/12_final.def COMPARE_BLOCK_LEFS="$(COMPARE_BLOCK_LEFS_$(1))" \
	    COMPARE_GDS_BOX=$(COMPARE)/$(1)_gds.txt COMPARE_OUT=$$@ $(OPENROAD) -no_splash -exit scripts/view_compare.tcl)

$(foreach corner,$(HANDOFF_CORNERS),
$(COMPARE)/$(1)_$(corner).txt: $(BUILD)/$(1)/handoff/$(2)_$(corner).lib $(COMPARE_NETLISTS_$(1)) \
        $(BUILD)/$(1)/12_final.spef $(TILE)/12_final.spef scripts/view_compare.tcl
	$$(call compare_run,$(COMPARE)/$(1)_$(corner).log,COMPARE_PART=timing COMPARE_LEVEL=$(1) COMPARE_CORNER=$(corner) \
	    COMPARE_LIB=$$< COMPARE_NETLISTS="$(COMPARE_NETLISTS_$(1))" COMPARE_SPEF=$(BUILD)/$(1)/12_final.spef \
	    COMPARE_TILE_SPEF=$(TILE)/12_final.spef COMPARE_OUT=$$@ $(RUN_LAYOUT) scripts/view_compare.tcl)
)

$(foreach mode,$(HANDOFF_MODES),
$(COMPARE)/$(1)_sdc_$(mode).txt: $(BUILD)/$(1)/handoff/$(2)_$(mode).sdc $(BUILD)/$(1)/handoff/$(2).v \
        $(BUILD)/$(1)/handoff/$(2)_ss.spef $(COMPARE_BLOCK_LIBS_$(1)) $(BUILD)/$(1)/12_final.odb scripts/view_compare.tcl
	$$(call compare_run,$(COMPARE)/$(1)_sdc_$(mode).log,COMPARE_PART=sdc COMPARE_LEVEL=$(1) COMPARE_MODE=$(mode) \
	    COMPARE_SDC=$$< COMPARE_NETLIST=$(BUILD)/$(1)/handoff/$(2).v COMPARE_SPEF=$(BUILD)/$(1)/handoff/$(2)_ss.spef \
	    COMPARE_BLOCK_LIBS="$(COMPARE_BLOCK_LIBS_$(1))" COMPARE_REPORT=$(BUILD)/$(1)/reports/final.rpt \
	    COMPARE_OUT=$$@ $(RUN_LAYOUT) scripts/view_compare.tcl)
)
endef

$(eval $(call compare_level,tile,murre_tile))
$(eval $(call compare_level,cluster,murre_cluster))

COMPARE_RECORDS := $(foreach level,tile cluster,$(COMPARE)/$(level)_layout.txt) \
                   $(foreach level,tile cluster,$(foreach corner,$(HANDOFF_CORNERS),$(COMPARE)/$(level)_$(corner).txt)) \
                   $(foreach level,tile cluster,$(foreach mode,$(HANDOFF_MODES),$(COMPARE)/$(level)_sdc_$(mode).txt))

handoff-compare: $(COMPARE_RECORDS)
	@COMPARE_PART=table COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) COMPARE_RECORDS="$^" $(TCLSH) scripts/view_compare.tcl \
	    | tee $(COMPARE)/handoff_compare.txt

# The comparison must fail on a copy of the tile's SS view whose late rising
# arc to code_req_addr[0] starts 1 ps earlier, and on nothing that the
# comparison of the views as built does not already report.

COMPARE_CASE         := $(BUILD)/flowtest/cases/handoff_early_arc
COMPARE_CASE_MESSAGE := handoff-compare: tile ss code_req_addr\[0\] late rise: view [0-9.]+ ps, layout [0-9.]+ ps, [0-9.]+ ps early

handoff-compare-fails: $(COMPARE_RECORDS)
	@rm -rf $(COMPARE_CASE) && mkdir -p $(COMPARE_CASE)
	awk -f tests/cases/handoff_early_arc.awk $(TILE)/handoff/murre_tile_ss.lib > $(COMPARE_CASE)/murre_tile_ss.lib
	@if cmp -s $(TILE)/handoff/murre_tile_ss.lib $(COMPARE_CASE)/murre_tile_ss.lib; then \
	    echo "handoff_early_arc: the edit changed nothing"; exit 1; fi
	$(call compare_run,$(COMPARE_CASE)/tile_ss.log,COMPARE_PART=timing COMPARE_LEVEL=tile COMPARE_CORNER=ss \
	    COMPARE_LIB=$(COMPARE_CASE)/murre_tile_ss.lib COMPARE_NETLISTS="$(COMPARE_NETLISTS_tile)" \
	    COMPARE_SPEF=$(TILE)/12_final.spef COMPARE_TILE_SPEF=$(TILE)/12_final.spef COMPARE_OUT=$(COMPARE_CASE)/tile_ss.txt \
	    $(RUN_LAYOUT) scripts/view_compare.tcl)
	@if COMPARE_PART=table COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) \
	    COMPARE_RECORDS="$(filter-out $(COMPARE)/tile_ss.txt,$^) $(COMPARE_CASE)/tile_ss.txt" \
	    $(TCLSH) scripts/view_compare.tcl > $(COMPARE_CASE)/compare.log 2>&1; then \
	    echo "handoff_early_arc: the comparison passed, but must fail"; exit 1; fi
	@if ! grep -Eq '$(COMPARE_CASE_MESSAGE)' $(COMPARE_CASE)/compare.log; then \
	    tail -5 $(COMPARE_CASE)/compare.log; echo "handoff_early_arc: failed without the expected message"; exit 1; fi
	@COMPARE_PART=table COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) COMPARE_RECORDS="$^" \
	    $(TCLSH) scripts/view_compare.tcl > $(COMPARE_CASE)/base.log 2>&1 || true
	@grep -q '^Result: ' $(COMPARE_CASE)/base.log || \
	    { tail -5 $(COMPARE_CASE)/base.log; echo "handoff_early_arc: the views as built could not be compared"; exit 1; }
	@grep '^handoff-compare: ' $(COMPARE_CASE)/base.log > $(COMPARE_CASE)/base.txt || true
	@grep '^handoff-compare: ' $(COMPARE_CASE)/compare.log | grep -vxF -f $(COMPARE_CASE)/base.txt \
	    > $(COMPARE_CASE)/new.txt || true
	@if [ $$(wc -l < $(COMPARE_CASE)/new.txt) -ne 1 ]; then \
	    head -5 $(COMPARE_CASE)/new.txt; echo "handoff_early_arc: failed on more than the edit"; exit 1; fi
	@echo "handoff_early_arc: failed as expected ($$(grep -E '$(COMPARE_CASE_MESSAGE)' $(COMPARE_CASE)/compare.log | head -1 | cut -c1-150))"
