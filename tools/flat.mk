# ============================================================================
# flat.mk
# Flat timing of the cluster with its tile copies
# ============================================================================

BUILD        ?= build
FLAT         := $(BUILD)/flat
FLAT_THREADS := 3
RUN_FLAT      = $(LAYOUT) -threads $(FLAT_THREADS) -no_splash -exit

.PHONY: flat-timing flat-check flat-check-fails flat-timing-fails flat-stage

# ============================================================================
# Inputs
# ============================================================================
# By default both levels' layout netlists and parasitics per corner from
# their whole sign-off runs, so that flat and sign-off figures come from one
# extraction. FLAT_EXTRACTION = flow takes the flow's own final netlists and
# extraction instead. FLAT_CLUSTER_STAGE names a saved stage of the cluster
# (8_cts, say), whose netlist and parasitics are then written under
# $(FLAT)/stage, estimated from the placement or, once routed, extracted.

SIGNOFF_RUNS    ?= $(BUILD)/signoff-runs
FLAT_EXTRACTION ?= signoff

ifeq ($(FLAT_EXTRACTION),signoff)
FLAT_TILE_NETLIST ?= $(SIGNOFF_RUNS)/tile-full/layout/final.v
FLAT_TILE_SPEF_ss ?= $(SIGNOFF_RUNS)/tile-full/parasitics/SS.spef
FLAT_TILE_SPEF_ff ?= $(SIGNOFF_RUNS)/tile-full/parasitics/FF.spef
else
FLAT_TILE_NETLIST ?= $(BUILD)/tile/12_final.v
FLAT_TILE_SPEF_ss ?= $(BUILD)/tile/12_final.spef
FLAT_TILE_SPEF_ff ?= $(BUILD)/tile/12_final.spef
endif

FLAT_CLUSTER_STAGE ?=
ifeq ($(FLAT_CLUSTER_STAGE),)
FLAT_STAGE_FILES :=
ifeq ($(FLAT_EXTRACTION),signoff)
FLAT_CLUSTER_NETLIST ?= $(SIGNOFF_RUNS)/cluster-full/layout/final.v
FLAT_CLUSTER_SPEF_ss ?= $(SIGNOFF_RUNS)/cluster-full/parasitics/SS.spef
FLAT_CLUSTER_SPEF_ff ?= $(SIGNOFF_RUNS)/cluster-full/parasitics/FF.spef
FLAT_CLUSTER_DEF     ?= $(SIGNOFF_RUNS)/cluster-full/layout/final.def
FLAT_CLUSTER_SOURCE  ?= extracted by the sign-off run
else
FLAT_CLUSTER_NETLIST ?= $(BUILD)/cluster/12_final.v
FLAT_CLUSTER_SPEF    ?= $(BUILD)/cluster/12_final.spef
FLAT_CLUSTER_DEF     ?= $(BUILD)/cluster/12_final.def
FLAT_CLUSTER_SOURCE  ?= extracted in the flow's final stage
endif
else
FLAT_STAGE_PARASITICS ?= $(if $(filter 10_route 11_eco 12_final,$(FLAT_CLUSTER_STAGE)),extraction,placement)
FLAT_STAGE_DB         ?= $(BUILD)/cluster/$(FLAT_CLUSTER_STAGE).odb
FLAT_STAGE            := $(FLAT)/stage/$(FLAT_CLUSTER_STAGE)_$(FLAT_STAGE_PARASITICS)
FLAT_STAGE_FILES      := $(FLAT_STAGE).v $(FLAT_STAGE).spef
FLAT_CLUSTER_NETLIST  ?= $(FLAT_STAGE).v
FLAT_CLUSTER_SPEF     ?= $(FLAT_STAGE).spef
FLAT_CLUSTER_DEF      ?= $(BUILD)/cluster/$(FLAT_CLUSTER_STAGE).def
FLAT_CLUSTER_SOURCE   ?= $(if $(filter extraction,$(FLAT_STAGE_PARASITICS)),extracted again from $(FLAT_STAGE_DB) \
                         with net names that match the netlist,estimated from the placement of $(FLAT_STAGE_DB), not extracted)
endif
FLAT_CLUSTER_SPEF_ss ?= $(FLAT_CLUSTER_SPEF)
FLAT_CLUSTER_SPEF_ff ?= $(FLAT_CLUSTER_SPEF)

# The tile's views that the cluster reads behind its tree
FLAT_BLOCK_LIBS ?= $(BUILD)/tile/handoff/murre_tile_ss.lib

# The tile's own constraints, whose port budgets the check holds each copy to
FLAT_TILE_SDC ?= constraints/tile.sdc

FLAT_SCRIPTS := scripts/flat_timing.tcl flow/platform.tcl flow/cluster/settings.tcl constraints/cluster.sdc $(FLAT_TILE_SDC)
FLAT_INPUTS  := $(sort $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF_ss) $(FLAT_TILE_SPEF_ff) \
                $(FLAT_CLUSTER_NETLIST) $(FLAT_CLUSTER_SPEF_ss) $(FLAT_CLUSTER_SPEF_ff))

# Flow products are never prerequisites here, so that no rule of the flow
# runs from these targets. They are checked for, and their content sums
# decide what is redone.

# $(1) files that must exist and hold something
define flat_require
	@for file in $(1); do \
	    if [ ! -s $$file ]; then echo "flat: $$file is missing or empty"; exit 1; fi; \
	done
endef

# ============================================================================
# Saved stage
# ============================================================================

flat-stage: $(FLAT_STAGE_FILES)

ifneq ($(FLAT_CLUSTER_STAGE),)
$(FLAT_STAGE).sum: FORCE
	$(call flat_require,$(FLAT_STAGE_DB) $(FLAT_BLOCK_LIBS))
	$(call content_sum,$(FLAT_STAGE_DB) $(FLAT_BLOCK_LIBS) scripts/flat_stage.tcl flow/platform.tcl flow/cluster/settings.tcl,$(LAYOUT_VERSION) $(FLAT_STAGE_PARASITICS))

$(FLAT_STAGE).v $(FLAT_STAGE).spef &: $(FLAT_STAGE).sum
	@echo "flat: $(FLAT_CLUSTER_STAGE) written out, parasitics by $(FLAT_STAGE_PARASITICS)"
	@if ! FLAT_STAGE_DB=$(FLAT_STAGE_DB) FLAT_STAGE_OUT=$(FLAT_STAGE) FLAT_STAGE_PARASITICS=$(FLAT_STAGE_PARASITICS) \
	    FLAT_BLOCK_LIBS="$(FLAT_BLOCK_LIBS)" $(RUN_FLAT) scripts/flat_stage.tcl > $(FLAT_STAGE).log 2>&1; then \
	    grep -E '^(Error|\[ERROR)' $(FLAT_STAGE).log | tail -5; echo "flat: see $(FLAT_STAGE).log"; exit 1; \
	fi
endif

# ============================================================================
# Sessions
# ============================================================================
# One session for each corner and mode, SS for setup and hold and FF for
# hold. laypnr exits non-zero on any error of the script, and a session
# file without its last line is refused by the tables.

FLAT_SESSIONS := $(foreach corner,ss ff,$(foreach mode,func shift,$(FLAT)/$(corner)_$(mode)/flat.txt))

$(FLAT)/inputs.sum: $(FLAT_STAGE_FILES) FORCE
	$(call flat_require,$(FLAT_INPUTS))
	$(call content_sum,$(FLAT_INPUTS) $(FLAT_SCRIPTS),$(LAYOUT_VERSION) $(FLAT_TILE_SPEF_ss) $(FLAT_TILE_SPEF_ff) \
	    $(FLAT_CLUSTER_SPEF_ss) $(FLAT_CLUSTER_SPEF_ff) $(FLAT_CLUSTER_NETLIST))

# $(1) corner, $(2) mode, $(3) session file, $(4) tile SPEF, $(5) log
define flat_run
	FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(3) FLAT_TILE_SDC=$(FLAT_TILE_SDC) \
	    FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(4) \
	    FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) FLAT_CLUSTER_SPEF=$(FLAT_CLUSTER_SPEF_$(1)) \
	    FLAT_CLUSTER_SOURCE="$(FLAT_CLUSTER_SOURCE)" $(RUN_FLAT) scripts/flat_timing.tcl > $(5) 2>&1
endef

define flat_session
$(FLAT)/$(1)_$(2)/flat.txt: $(FLAT)/inputs.sum
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	if ! $$(call flat_run,$(1),$(2),$$@,$$(FLAT_TILE_SPEF_$(1)),$$(@D)/run.log); then \
	    grep -E '^(Error|\[ERROR)' $$(@D)/run.log | tail -5; echo "flat: $(1) $(2) failed, see $$(@D)/run.log"; exit 1; \
	fi; \
	printf 'flat: %-9s %4d s\n' "$(1) $(2)" $$$$(( $$$$(date +%s) - start ))
endef

$(foreach corner,ss ff,$(foreach mode,func shift,$(eval $(call flat_session,$(corner),$(mode)))))

# ============================================================================
# Tables and check
# ============================================================================

FLAT_TABLES := $(FLAT)/flat_timing.rst $(FLAT)/worst_paths.txt $(FLAT)/clock_arrival.txt

flat-timing: $(FLAT_TABLES)

$(FLAT_TABLES) &: $(FLAT_SESSIONS) scripts/flat_tables.py
	$(call flat_require,$(FLAT_CLUSTER_DEF))
	python3 scripts/flat_tables.py tables --def $(FLAT_CLUSTER_DEF) --tables $(FLAT)/flat_timing.rst \
	    --paths $(FLAT)/worst_paths.txt --arrivals $(FLAT)/clock_arrival.txt $(FLAT_SESSIONS)

flat-check: $(FLAT_SESSIONS)
	python3 scripts/flat_tables.py check $(FLAT_SESSIONS)

# ============================================================================
# Failure cases
# ============================================================================
# Each case edits a copy of one session file, and the check must fail on it
# with the message named here. The limits stay as they are.

FLAT_CASES := flat_negative_slack flat_late_flop flat_bad_line flat_budget_excess

FLAT_CASE_flat_negative_slack := tests/cases/flat_negative_slack.sed ss_shift
FLAT_CASE_flat_late_flop      := tests/cases/flat_late_flop.awk ff_func
FLAT_CASE_flat_bad_line       := tests/cases/flat_bad_line.sed ss_func
FLAT_CASE_flat_budget_excess  := tests/cases/flat_budget_excess.sed ss_func

FLAT_MESSAGE_flat_negative_slack := flat-check: slack: u_tile_3 shift ss hold -1.25 ps
FLAT_MESSAGE_flat_late_flop      := flat-check: spread: clk func ff .* latest u_tile_5/[^ ]* at 900\.0\)
FLAT_MESSAGE_flat_bad_line       := flat: .*ss_func/flat\.txt:[0-9]+: '[^']* ps' is not a number
FLAT_MESSAGE_flat_budget_excess  := flat-check: budget: u_tile_1 north_in_data input 612\.34 ps, over its budget of 590\.00 ps \(north_in_data\[5\]\)

define flat_case
.PHONY: flat-check-fails-$(1)
flat-check-fails: flat-check-fails-$(1)
flat-check-fails-$(1): $(FLAT_SESSIONS)
	@rm -rf $(FLAT)/cases/$(1)
	@for session in $(FLAT_SESSIONS); do \
	    mkdir -p $(FLAT)/cases/$(1)/$$$$(basename $$$$(dirname $$$$session)); \
	    cp $$$$session $(FLAT)/cases/$(1)/$$$$(basename $$$$(dirname $$$$session))/; \
	done
	@edited=$(FLAT)/cases/$(1)/$(word 2,$(FLAT_CASE_$(1)))/flat.txt; \
	case $(word 1,$(FLAT_CASE_$(1))) in \
	    *.sed) sed -f $(word 1,$(FLAT_CASE_$(1))) $(FLAT)/$(word 2,$(FLAT_CASE_$(1)))/flat.txt > $$$$edited ;; \
	    *.awk) awk -f $(word 1,$(FLAT_CASE_$(1))) $(FLAT)/$(word 2,$(FLAT_CASE_$(1)))/flat.txt > $$$$edited ;; \
	esac; \
	if cmp -s $(FLAT)/$(word 2,$(FLAT_CASE_$(1)))/flat.txt $$$$edited; then echo "$(1): the edit changed nothing"; exit 1; fi
	@if python3 scripts/flat_tables.py check $(foreach session,$(FLAT_SESSIONS),$(FLAT)/cases/$(1)/$(notdir $(patsubst %/,%,$(dir $(session))))/flat.txt) \
	    > $(FLAT)/cases/$(1)/check.log 2>&1; then \
	    echo "$(1): the check passed, but must fail"; exit 1; \
	fi
	@if ! grep -Eq "$(FLAT_MESSAGE_$(1))" $(FLAT)/cases/$(1)/check.log; then \
	    tail -5 $(FLAT)/cases/$(1)/check.log; echo "$(1): failed without the expected message"; exit 1; \
	fi
	@echo "$(1): failed as expected ($$$$(grep -Eo "$(FLAT_MESSAGE_$(1))" $(FLAT)/cases/$(1)/check.log | head -1 | cut -c1-140))"
endef

$(foreach case,$(FLAT_CASES),$(eval $(call flat_case,$(case))))

# A session on a tile SPEF without one of its nets must stop on the
# annotation of every copy.
flat-timing-fails: $(FLAT)/inputs.sum
	@rm -rf $(FLAT)/cases/flat_spef_drop_net && mkdir -p $(FLAT)/cases/flat_spef_drop_net
	awk -f tests/cases/flat_spef_drop_net.awk $(FLAT_TILE_SPEF_ss) > $(FLAT)/cases/flat_spef_drop_net/tile.spef
	@if cmp -s $(FLAT_TILE_SPEF_ss) $(FLAT)/cases/flat_spef_drop_net/tile.spef; then \
	    echo "flat_spef_drop_net: the edit changed nothing"; exit 1; fi
	@if $(call flat_run,ss,func,$(FLAT)/cases/flat_spef_drop_net/flat.txt,$(FLAT)/cases/flat_spef_drop_net/tile.spef,$(FLAT)/cases/flat_spef_drop_net/run.log); then \
	    echo "flat_spef_drop_net: the session passed, but must fail"; exit 1; fi
	@grep -Eq 'flat: parasitics incomplete: u_tile_0: 1 timed drivers' $(FLAT)/cases/flat_spef_drop_net/run.log || \
	    { tail -5 $(FLAT)/cases/flat_spef_drop_net/run.log; echo "flat_spef_drop_net: failed without the expected message"; exit 1; }
	@test ! -e $(FLAT)/cases/flat_spef_drop_net/flat.txt || { echo "flat_spef_drop_net: a session file was left"; exit 1; }
	@echo "flat_spef_drop_net: stopped as expected ($$(grep -Eo 'flat: parasitics incomplete: u_tile_0: [^;]*' $(FLAT)/cases/flat_spef_drop_net/run.log | head -1 | cut -c1-140))"
