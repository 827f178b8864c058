# ============================================================================
# eco.mk
# Metal-only ECOs of the released layouts on their spare cells
# ============================================================================
# A case copies rtl/, applies its patch from tests/cases/ and synthesizes
# the copy as the level's first stage does. The change list follows from
# that netlist and the released one, the metal stage wires it into the
# released database on the spare cells, and the final stage then writes the
# case's database, netlist and parasitics as for a release. The released
# layouts are read, never rebuilt from here: a case only checks that they
# exist and keeps a sum of their content.

ECO := $(BUILD)/eco

.PHONY: tile-eco-revision tile-eco-spare cluster-eco-revision eco-fails

# Cell and macro Liberty at SS, as the layout stages read them. Expanded
# only by the recipes that name it, so no other make call starts a Tcl shell.
ECO_LIBERTY = $(shell printf 'source flow/platform.tcl\nputs [concat [cell_libs ss] $$macro_libs]\n' | \
                  FLOW_HOME=$(FLOW_HOME) $(TCLSH) 2>/dev/null)

# Points that the comparison leaves out: scan is compared with its enable
# held low, and the chain outputs exist in the layout alone.
ECO_POINTS := --hold scan_en=0 --skip-port 'scan_out*'

ECO_RTL_tile    := $(TILE_RTL)
ECO_RTL_cluster := $(CLUSTER_RTL)

ECO_SYNTH_tile    :=
ECO_SYNTH_cluster := SYNTH_BLOCK_LIBS="$(filter %.lib,$(TILE_VIEWS))" SYNTH_BLOCK_LEFS="$(filter %.lef,$(TILE_VIEWS))"

ECO_RELEASE = $(addprefix $(BUILD)/$(1)/12_final,.odb .def .v .spef)

# ============================================================================
# Synthesis of a case
# ============================================================================
# $(1) level, $(2) case folder, $(3) patch

define eco_synthesis
$(ECO)/$(2)/1_synth.sum: FORCE
	$$(call content_sum,$(3) $$(ECO_RTL_$(1)) $$(SYNTHESIS_FILES) flow/platform.tcl constraints/$(1).sdc \
	    $(if $(filter cluster,$(1)),$$(TILE_VIEWS)),$$(SYNTHESIS_VERSION) $$(RUN_SYNTHESIS),flow/$(1)/settings.tcl,$$(SECTIONS_synth))

$(ECO)/$(2)/1_synth.v: $(ECO)/$(2)/1_synth.sum
	@rm -rf $(ECO)/$(2)/rtl $(ECO)/$(2)/1_synth_stages
	cp -r rtl $(ECO)/$(2)/rtl
	patch -p1 -s -d $(ECO)/$(2) < $(3)
	$$(call timed,$(ECO)/$(2)/logs/1_synth.log,SYNTH_LEVEL=$(1) SYNTH_FILES="$$(addprefix $(ECO)/$(2)/,$$(ECO_RTL_$(1)))" \
	    SYNTH_NETLIST=$$@ SYNTH_STAGES=$(ECO)/$(2)/1_synth_stages SYNTH_REPORTS=$(ECO)/$(2)/reports \
	    $$(ECO_SYNTH_$(1)) $$(RUN_SYNTHESIS))
endef

# ============================================================================
# Change list, metal stage and final stage
# ============================================================================
# $(1) level, $(2) case folder, $(3) the tile's views for the cluster: LEF,
# SS Liberty (FF by the same name), GDS

define eco_layout
$(ECO)/$(2)/release.sum: FORCE
	@for file in $$(call ECO_RELEASE,$(1)); do \
	    test -f $$$$file || { echo "eco: the released $$$$file is missing (make $(1)-final)"; exit 1; }; done
	$$(call content_sum,$$(call ECO_RELEASE,$(1)),)

$(ECO)/$(2)/changes.txt: $(ECO)/$(2)/1_synth.v $(ECO)/$(2)/release.sum scripts/eco_changes.py
	$$(call timed,$(ECO)/$(2)/logs/changes.log,python3 scripts/eco_changes.py changes \
	    --layout $(BUILD)/$(1)/12_final.v --changed $$< --liberty $$(ECO_LIBERTY) \
	    $(if $(filter cluster,$(1)),$$(filter %.lib,$$(TILE_VIEWS))) --out $$@ $$(ECO_POINTS))

$(ECO)/$(2)/11_metal.odb: $(ECO)/$(2)/changes.txt flow/eco_metal.tcl $$(FLOW_COMMON) $$(wildcard flow/$(1)/timing.tcl) \
        flow/$(1)/settings.tcl constraints/$(1).sdc $(3)
	$$(call timed,$(ECO)/$(2)/logs/11_metal.log,FLOW_LEVEL=$(1) FLOW_IN=$(BUILD)/$(1)/12_final.odb \
	    FLOW_OUT=$(ECO)/$(2)/11_metal FLOW_CORNER="ss ff" ECO_CHANGES=$$< ECO_RELEASED=$(BUILD)/$(1)/12_final \
	    FLOW_BLOCK_LEFS="$$(filter %.lef,$(3))" FLOW_BLOCK_LIBS="$$(filter %.lib,$(3))" $$(RUN_LAYOUT) flow/eco_metal.tcl)

$(ECO)/$(2)/12_final.odb: $(ECO)/$(2)/11_metal.odb flow/final.tcl
	$$(call timed,$(ECO)/$(2)/logs/12_final.log,FLOW_LEVEL=$(1) FLOW_IN=$$< FLOW_OUT=$(ECO)/$(2)/12_final \
	    FLOW_CORNER="ss ff" FLOW_BLOCK_LEFS="$$(filter %.lef,$(3))" FLOW_BLOCK_LIBS="$$(filter %.lib,$(3))" \
	    $$(RUN_LAYOUT) flow/final.tcl)

$(ECO)/$(2)/12_final.def $(ECO)/$(2)/12_final.v $(ECO)/$(2)/12_final.spef: $(ECO)/$(2)/12_final.odb ;
endef

# ============================================================================
# Tile hand-off of a case
# ============================================================================
# As for the released tile: the GDS, the abstract, one timing view a corner
# in a session of its own, and the published insertion delay.

define eco_tile_handoff
$(ECO)/$(1)/handoff/murre_tile.gds: $(ECO)/$(1)/12_final.def flow/gds.py
	@mkdir -p $$(@D)
	$$(call stream_gds,$(ECO)/$(1)/logs/gds.log,$$<,murre_tile,,,$$@)

$(ECO)/$(1)/handoff/murre_tile.lef: $(ECO)/$(1)/12_final.odb flow/tile/abstract.tcl
	$$(call timed,$(ECO)/$(1)/logs/abstract.log,FLOW_LEVEL=tile FLOW_IN=$$< FLOW_OUT=$(ECO)/$(1)/handoff/murre_tile \
	    $$(RUN_LAYOUT) flow/tile/abstract.tcl)

$(ECO)/$(1)/handoff/murre_tile_%.lib: $(ECO)/$(1)/12_final.odb $(ECO)/$(1)/12_final.spef flow/tile/handoff.tcl
	$$(call timed,$(ECO)/$(1)/logs/handoff_$$*.log,FLOW_LEVEL=tile FLOW_IN=$$< FLOW_OUT=$(ECO)/$(1)/handoff/murre_tile_$$* \
	    FLOW_CORNER=$$* $$(RUN_LAYOUT) flow/tile/handoff.tcl)

$(ECO)/$(1)/handoff/murre_tile_insertion.tcl: $(ECO)/$(1)/12_final.odb
	@mkdir -p $$(@D)
	cp $(ECO)/$(1)/reports/clock_insertion.tcl $$@
endef

ECO_TILE_HANDOFF = $(addprefix $(ECO)/$(1)/handoff/murre_tile,.gds .lef _ss.lib _tt.lib _ff.lib _insertion.tcl)

# ============================================================================
# Cases
# ============================================================================
# The cluster's revision takes the tile's revision 1 views and GDS.

ECO_TILE_REVISION := $(addprefix $(ECO)/tile-revision/handoff/murre_tile,.lef _ss.lib _ff.lib _insertion.tcl)

$(eval $(call eco_synthesis,tile,tile-revision,tests/cases/eco_revision_1.patch))
$(eval $(call eco_synthesis,tile,tile-spare,tests/cases/eco_spare_logic.patch))
$(eval $(call eco_synthesis,tile,tile-unmappable,tests/cases/eco_unmappable.patch))
$(eval $(call eco_synthesis,cluster,cluster-revision,tests/cases/eco_revision_1.patch))

$(eval $(call eco_layout,tile,tile-revision,))
$(eval $(call eco_layout,tile,tile-spare,))
$(eval $(call eco_layout,cluster,cluster-revision,$(ECO_TILE_REVISION)))

$(eval $(call eco_tile_handoff,tile-revision))
$(eval $(call eco_tile_handoff,tile-spare))

$(ECO)/cluster-revision/murre_cluster.gds: $(ECO)/cluster-revision/12_final.def $(ECO)/tile-revision/handoff/murre_tile.lef \
        $(ECO)/tile-revision/handoff/murre_tile.gds flow/gds.py
	$(call stream_gds,$(ECO)/cluster-revision/logs/gds.log,$<,murre_cluster,$(ECO)/tile-revision/handoff/murre_tile.lef,\
	    $(ECO)/tile-revision/handoff/murre_tile.gds,$@)

tile-eco-revision:    $(ECO)/tile-revision/12_final.odb $(call ECO_TILE_HANDOFF,tile-revision)
tile-eco-spare:       $(ECO)/tile-spare/12_final.odb $(call ECO_TILE_HANDOFF,tile-spare)
cluster-eco-revision: $(ECO)/cluster-revision/12_final.odb $(ECO)/cluster-revision/murre_cluster.gds

# ============================================================================
# Failure cases
# ============================================================================
# A flag on an asynchronous reset needs a flop that no spare offers, so the
# change list must stop and name it. A database with one cell moved off its
# released place must stop the metal stage before it edits anything.

ECO_FAILS := $(ECO)/fails

MESSAGE_eco_unmappable := no spare kind gives u_regs\.go_refused_seen_q.*a flop with a reset
MESSAGE_eco_moved_cell := eco_metal: .*cell u_regs\.request_q\S* moved

.PHONY: eco-fails-unmappable eco-fails-moved-cell
eco-fails: eco-fails-unmappable eco-fails-moved-cell

eco-fails-unmappable: $(ECO)/tile-unmappable/1_synth.v $(ECO)/tile-revision/release.sum scripts/eco_changes.py
	@rm -rf $(ECO_FAILS)/unmappable && mkdir -p $(ECO_FAILS)/unmappable
	@if python3 scripts/eco_changes.py changes --layout $(TILE)/12_final.v --changed $< --liberty $(ECO_LIBERTY) \
	    --out $(ECO_FAILS)/unmappable/changes.txt $(ECO_POINTS) > $(ECO_FAILS)/unmappable/run.log 2>&1; then \
	    echo "eco_unmappable: the change list was written, but must stop"; exit 1; \
	else status=$$?; if [ $$status -ne 1 ]; then \
	    tail -3 $(ECO_FAILS)/unmappable/run.log; echo "eco_unmappable: exit $$status, but must be 1"; exit 1; fi; fi
	@grep -Eq '$(MESSAGE_eco_unmappable)' $(ECO_FAILS)/unmappable/run.log || \
	    { tail -3 $(ECO_FAILS)/unmappable/run.log; echo "eco_unmappable: stopped without the expected message"; exit 1; }
	@echo "eco_unmappable: stopped as expected ($$(grep -Eo 'no spare kind gives.*' $(ECO_FAILS)/unmappable/run.log | cut -c1-110))"

eco-fails-moved-cell: $(ECO)/tile-revision/changes.txt tests/cases/eco_moved_cell.tcl flow/eco_metal.tcl
	@rm -rf $(ECO_FAILS)/moved_cell && mkdir -p $(ECO_FAILS)/moved_cell
	FLOW_LEVEL=tile FLOW_IN=$(TILE)/12_final.odb FLOW_OUT=$(ECO_FAILS)/moved_cell/moved \
	    $(RUN_LAYOUT) tests/cases/eco_moved_cell.tcl > $(ECO_FAILS)/moved_cell/move.log 2>&1
	@if FLOW_LEVEL=tile FLOW_IN=$(ECO_FAILS)/moved_cell/moved.odb FLOW_OUT=$(ECO_FAILS)/moved_cell/11_metal FLOW_CORNER="ss ff" \
	    ECO_CHANGES=$< ECO_RELEASED=$(TILE)/12_final $(RUN_LAYOUT) flow/eco_metal.tcl \
	    > $(ECO_FAILS)/moved_cell/run.log 2>&1; then echo "eco_moved_cell: the stage passed, but must fail"; exit 1; fi
	@grep -Eq '$(MESSAGE_eco_moved_cell)' $(ECO_FAILS)/moved_cell/run.log || \
	    { tail -5 $(ECO_FAILS)/moved_cell/run.log; echo "eco_moved_cell: failed without the expected message"; exit 1; }
	@echo "eco_moved_cell: stopped as expected ($$(grep -Eo '$(MESSAGE_eco_moved_cell).*' $(ECO_FAILS)/moved_cell/run.log | head -1 | cut -c1-110))"

# ============================================================================
# Sign-off of a case
# ============================================================================
# The case's design description points at its patched RTL, and the revision
# case's bench expects revision 1. The revision cases are signed off whole,
# the tile first, since the cluster takes the tile's report; the spare case
# takes the layout checks with frozen and equiv.

ECO_PLUSARGS_revision := --plusarg +revision=1
ECO_PLUSARGS_spare    :=

define eco_design
$(ECO)/$(1)-$(2)/murre_$(1).json: designs/murre_$(1).json scripts/eco_design.py $(ECO)/$(1)-$(2)/1_synth.v
	python3 scripts/eco_design.py $$< $(ECO)/$(1)-$(2) $$(ECO_PLUSARGS_$(2)) --out $$@
endef
$(eval $(call eco_design,tile,revision))
$(eval $(call eco_design,tile,spare))
$(eval $(call eco_design,cluster,revision))

.PHONY: signoff-eco-revision signoff-eco-spare
signoff-eco-revision: tile-eco-revision cluster-eco-revision $(ECO)/tile-revision/murre_tile.json \
        $(ECO)/cluster-revision/murre_cluster.json
	$(SIGNOFF) run signoff/tile.eco.toml -D case=revision $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tile-eco-revision
	$(SIGNOFF) run signoff/cluster.eco.toml -D case=revision $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cluster-eco-revision

signoff-eco-spare: tile-eco-spare $(ECO)/tile-spare/murre_tile.json
	$(SIGNOFF) run signoff/tile.eco.toml -D case=spare --only frozen,equiv,routing,antenna,drc,lvs,slack \
	    --out $(SIGNOFF_OUT)/tile-eco-spare

# The revision case's cluster timed flat with its tile copies, from the two
# sign-off runs' netlists and parasitics, in a flat folder of its own.
.PHONY: flat-eco-revision
flat-eco-revision:
	$(MAKE) flat-timing flat-check FLAT=$(BUILD)/flat-eco-revision \
	    FLAT_TILE_NETLIST=$(SIGNOFF_OUT)/tile-eco-revision/layout/final.v \
	    FLAT_TILE_SPEF_ss=$(SIGNOFF_OUT)/tile-eco-revision/parasitics/SS.spef \
	    FLAT_TILE_SPEF_ff=$(SIGNOFF_OUT)/tile-eco-revision/parasitics/FF.spef \
	    FLAT_CLUSTER_NETLIST=$(SIGNOFF_OUT)/cluster-eco-revision/layout/final.v \
	    FLAT_CLUSTER_SPEF_ss=$(SIGNOFF_OUT)/cluster-eco-revision/parasitics/SS.spef \
	    FLAT_CLUSTER_SPEF_ff=$(SIGNOFF_OUT)/cluster-eco-revision/parasitics/FF.spef \
	    FLAT_CLUSTER_DEF=$(SIGNOFF_OUT)/cluster-eco-revision/layout/final.def \
	    FLAT_BLOCK_LIBS=$(ECO)/tile-revision/handoff/murre_tile_ss.lib

# ============================================================================
# Pictures of the changed regions
# ============================================================================
# Drawn into the build folder; the run record carries copies.

ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The spares that the metal stage took, from the mapping table of its report
ECO_SPARES_USED = $(shell awk '$$3 ~ /^spare_g[0-9]+_/ { printf "%s%s", comma, $$3; comma = "," }' $(ECO)/tile-spare/reports/eco_metal.rpt)

.PHONY: eco-pictures
eco-pictures: tile-eco-revision cluster-eco-revision tile-eco-spare $(TILE)/handoff/murre_tile.gds $(CLUSTER)/murre_cluster.gds
	@mkdir -p $(ECO)/pictures
	$(ECO_PYTHON) scripts/change_picture.py --before $(TILE)/handoff/murre_tile.gds \
	    --after $(ECO)/tile-revision/handoff/murre_tile.gds --top murre_tile --window 27.7,50.7,29.7,52.7 \
	    --pixels 400 --png $(ECO)/pictures/tile_eco_revision_1.png
	$(ECO_PYTHON) scripts/change_picture.py --before $(CLUSTER)/murre_cluster.gds \
	    --after $(ECO)/cluster-revision/murre_cluster.gds --top murre_cluster --window 106.3,29.2,108.3,31.2 \
	    --pixels 400 --png $(ECO)/pictures/cluster_eco_revision_1.png
	$(ECO_PYTHON) scripts/mark_picture.py --def $(ECO)/tile-spare/12_final.def $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(GDS_LEFS))) \
	    --mark 'spares=spare_g*' --mark 'used=$(ECO_SPARES_USED)' --mark 'changed=u_regs.reg_rsp_rdata[[]10[]]*' \
	    --window 8,30,44,58 --png $(ECO)/pictures/tile_eco_spare_1.png
