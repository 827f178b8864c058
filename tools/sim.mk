# ============================================================================
# sim.mk
# Scan shift, four-state reset and revision checks in Poppy
# ============================================================================

BUILD        ?= build
CHECKS        = $(BUILD)/checks
SCAN_NETLIST ?= $(BUILD)/tile/7_place.v
SCAN_REPORT  ?= $(BUILD)/tile/reports/scan_chains.rpt
CELL_MODELS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SIMULATOR         := poppy
SIM_THREADS       ?= 2
SIM_SEED          ?= 1
SIM_WALL_S        ?= 900
SIM_RUN            = timeout $(SIM_WALL_S) $(SIMULATOR) sim --seed $(SIM_SEED) \
                     --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_GATES         := -nospecify --timescale 1ns/1ps
SIM_RTL           := --timescale 1ps/1fs

SIM_CLUSTER_RTL   := $(SIM_RTL)

RTL_MODELS := rtl/models/fakeram7_256x32.sv rtl/models/fakeregfile_64x64.sv
CHECK_LIB  := tests/checks

.PHONY: check-scan-shift check-scan-shift-fails check-fourstate check-fourstate-fails \
        check-revision check-revision-fails

# ============================================================================
# Common recipes
# ============================================================================

# $(1) design description, $(2) folder that stands in for the repository
rtl_list = python3 -c 'import json, sys; print("\n".join(sys.argv[2] + name for name in json.load(open(sys.argv[1]))["files"]))' $(1) '$(2)'

# $(1) files that must exist and hold something
define require
	@for file in $(1); do \
	    if [ ! -s $$file ]; then echo "checks: $$file is missing or empty (make tile-place)"; exit 1; fi; \
	done
endef

# Kit models of the RVT cells, and LVT and SLVT copies renamed from them,
# since the kit's Verilog covers RVT alone and the function does not depend
# on the threshold. dff.v is left out: it redefines RVT flops without UDPs.
define cell_models
	@rm -rf $(CHECKS)/cells && mkdir -p $(CHECKS)/cells
	@models="$(filter-out %/dff.v,$(wildcard $(CELL_MODELS)/*.v))"; \
	if [ -z "$$models" ]; then echo "checks: no cell models in $(CELL_MODELS)"; exit 1; fi; \
	for model in $$models; do \
	    echo "-v $$model" >> $(CHECKS)/cells/cells.f; \
	    for vt in L SL; do \
	        copy=$(CHECKS)/cells/$$(basename $$model .v)_$$vt.v; \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	        echo "-v $$copy" >> $(CHECKS)/cells/cells.f; \
	    done; \
	done
endef

# $(1) file list, $(2) top, $(3) log, $(4) options, $(5) the bench's pass line.
# Only exit 0 with the pass line counts.
define sim_pass
	@start=$$(date +%s); \
	if ! $(SIM_RUN) $(4) -f $(1) --top $(2) > $(3) 2>&1; then \
	    grep -E '^(ERROR|FATAL|poppy:)' -A1 $(3) | head -20; tail -3 $(3); echo "$(2): failed, see $(3)"; exit 1; \
	fi; \
	if ! grep -Eq '$(5)' $(3); then tail -5 $(3); echo "$(2): no result line, see $(3)"; exit 1; fi; \
	grep -E '^(scan_shift|fourstate)' $(3); \
	echo "$(2): passed in $$(( $$(date +%s) - start )) s"
endef

# $(1) file list, $(2) top, $(3) log, $(4) options, $(5) the expected message
define sim_fail
	@if $(SIM_RUN) $(4) -f $(1) --top $(2) > $(3) 2>&1; then \
	    echo "$(2): passed on a bad input, but must fail (see $(3))"; exit 1; \
	fi; \
	if ! grep -Eq '$(5)' $(3); then \
	    tail -5 $(3); echo "$(2): failed without the expected message, see $(3)"; exit 1; \
	fi; \
	echo "$(2): failed as expected ($$(grep -Eo '$(5).*' $(3) | head -1 | cut -c1-120))"
endef

# ============================================================================
# Scan shift
# ============================================================================
# The chain lengths come from the stitched netlist, traced from each scan_in
# to its scan_out, and must equal the stitching report's. The inversion
# comes from the trace.

SCAN      = $(CHECKS)/scan
SCAN_CASE = $(CHECKS)/cases/scan_skip_flop
SCAN_PASS = ^scan_shift: [0-9]+ passed, 0 failed$$

# $(1) netlists, $(2) list, $(3) bench, $(4) package
define scan_list
	@{ cat $(CHECKS)/cells/cells.f && \
	   printf '%s\n' $(RTL_MODELS) $(or $(4),$(SCAN)/scan_chains_pkg.sv) $(1) \
	       $(CHECK_LIB)/scan_shift_driver.sv $(CHECK_LIB)/$(or $(3),scan_shift_tb).sv; } > $(2)
endef

define scan_chains
	@mkdir -p $(SCAN) && rm -f $(SCAN)/scan_chains_pkg.sv
	python3 $(CHECK_LIB)/scan_chains.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --package $(SCAN)/scan_chains_pkg.sv --table $(SCAN)/scan_chains.rpt
endef

# The cluster's chains, 32 of them through the tile copies' own, which the
# placed tile's netlist gives
SCAN_CLUSTER         = $(CHECKS)/scan_cluster
SCAN_CLUSTER_NETLIST ?= $(BUILD)/cluster/7_place.v
SCAN_CLUSTER_REPORT  ?= $(BUILD)/cluster/reports/scan_chains.rpt
SCAN_CLUSTER_CASE     = $(CHECKS)/cases/scan_cluster_skip_flop

# $(1) cluster netlist, $(2) folder
define scan_cluster_chains
	@mkdir -p $(2) && rm -f $(2)/scan_chains_pkg.sv
	python3 $(CHECK_LIB)/scan_chains.py --netlist $(1) --report $(SCAN_CLUSTER_REPORT) \
	    --block murre_tile=$(SCAN_NETLIST) --clocks clk,ring_clk \
	    --package $(2)/scan_chains_pkg.sv --table $(2)/scan_chains.rpt
endef

check-scan-shift:
	$(call require,$(SCAN_NETLIST) $(SCAN_REPORT))
	$(cell_models)
	$(scan_chains)
	$(call scan_list,$(SCAN_NETLIST),$(SCAN)/scan.f)
	$(call sim_pass,$(SCAN)/scan.f,scan_shift_tb,$(SCAN)/scan.log,$(SIM_GATES),$(SCAN_PASS))

check-scan-shift-cluster:
	$(call require,$(SCAN_NETLIST) $(SCAN_CLUSTER_NETLIST) $(SCAN_CLUSTER_REPORT))
	$(cell_models)
	$(call scan_cluster_chains,$(SCAN_CLUSTER_NETLIST),$(SCAN_CLUSTER))
	$(call scan_list,$(SCAN_NETLIST) $(SCAN_CLUSTER_NETLIST),$(SCAN_CLUSTER)/scan.f,scan_shift_cluster_tb,$(SCAN_CLUSTER)/scan_chains_pkg.sv)
	$(call sim_pass,$(SCAN_CLUSTER)/scan.f,scan_shift_cluster_tb,$(SCAN_CLUSTER)/scan.log,$(SIM_GATES),$(SCAN_PASS))

# A spine chain with two scan inputs swapped must fail the cluster's shift.
check-scan-shift-cluster-fails:
	$(call require,$(SCAN_NETLIST) $(SCAN_CLUSTER_NETLIST) $(SCAN_CLUSTER_REPORT))
	$(cell_models)
	$(call scan_cluster_chains,$(SCAN_CLUSTER_NETLIST),$(SCAN_CLUSTER))
	@rm -rf $(SCAN_CLUSTER_CASE) && mkdir -p $(SCAN_CLUSTER_CASE)
	python3 tests/cases/scan_skip_flop.py --netlist $(SCAN_CLUSTER_NETLIST) --out $(SCAN_CLUSTER_CASE)/7_place.v \
	    --chain 33 --block murre_tile=$(SCAN_NETLIST)
	@if cmp -s $(SCAN_CLUSTER_NETLIST) $(SCAN_CLUSTER_CASE)/7_place.v; then echo "scan_skip_flop: the edit changed nothing"; exit 1; fi
	$(call scan_list,$(SCAN_NETLIST) $(SCAN_CLUSTER_CASE)/7_place.v,$(SCAN_CLUSTER_CASE)/scan.f,scan_shift_cluster_tb,$(SCAN_CLUSTER)/scan_chains_pkg.sv)
	$(call sim_fail,$(SCAN_CLUSTER_CASE)/scan.f,scan_shift_cluster_tb,$(SCAN_CLUSTER_CASE)/scan.log,$(SIM_GATES),scan_shift: chain 33 length [0-9]+ .*: FAIL)

# Two scan inputs swapped in a copy of the netlist. The shift must fail on
# the copy against the chains of the netlist as stitched, and the trace of
# the copy must disagree with the stitching report.
check-scan-shift-fails:
	$(call require,$(SCAN_NETLIST) $(SCAN_REPORT))
	$(cell_models)
	$(scan_chains)
	@rm -rf $(SCAN_CASE) && mkdir -p $(SCAN_CASE)
	python3 tests/cases/scan_skip_flop.py --netlist $(SCAN_NETLIST) --out $(SCAN_CASE)/7_place.v --chain 1
	@if cmp -s $(SCAN_NETLIST) $(SCAN_CASE)/7_place.v; then echo "scan_skip_flop: the edit changed nothing"; exit 1; fi
	$(call scan_list,$(SCAN_CASE)/7_place.v,$(SCAN_CASE)/scan.f)
	$(call sim_fail,$(SCAN_CASE)/scan.f,scan_shift_tb,$(SCAN_CASE)/scan.log,$(SIM_GATES),scan_shift: chain 1 length [0-9]+ .*: FAIL)
	@if python3 $(CHECK_LIB)/scan_chains.py --netlist $(SCAN_CASE)/7_place.v --report $(SCAN_REPORT) \
	    --package $(SCAN_CASE)/scan_chains_pkg.sv --table $(SCAN_CASE)/scan_chains.rpt > $(SCAN_CASE)/trace.log 2>&1; then \
	    echo "scan_chains: traced the bad copy without fault, but must fail"; exit 1; fi
	@grep -Eq '^scan_chains: chain 1: [0-9]+ flops in the netlist, [0-9]+ in the report' $(SCAN_CASE)/trace.log || \
	    { cat $(SCAN_CASE)/trace.log; echo "scan_chains: failed without the expected message"; exit 1; }
	@echo "scan_chains: failed as expected ($$(cut -c1-120 $(SCAN_CASE)/trace.log | head -1))"

# ============================================================================
# Four-state reset
# ============================================================================
# From all X with the minimum reset. The cluster and the tile run on their
# RTL and the tile also on its placed netlist.

FOURSTATE  = $(CHECKS)/fourstate
RESET_PASS = ^fourstate (cluster|tile): [0-9]+ passed, 0 failed$$

# $(1) design description, $(2) folder in place of the repository, $(3) the
# bench's own files, $(4) list
define rtl_bench_list
	@mkdir -p $(dir $(4))
	@{ echo $(CHECK_LIB)/reset_results_pkg.sv && $(call rtl_list,$(1),$(2)) && \
	   printf '%s\n' $(RTL_MODELS) tb/cells/icg_model.sv tb/cells/tie_models.sv $(CHECK_LIB)/reset_watch.sv $(3); } > $(4)
endef

CLUSTER_BENCH := $(CHECK_LIB)/reset_cluster_tb.sv
TILE_BENCH    := $(CHECK_LIB)/tile_reset_watch.sv $(CHECK_LIB)/reset_tile_tb.sv

define tile_netlist_list
	@mkdir -p $(dir $(2))
	@{ cat $(CHECKS)/cells/cells.f && \
	   printf '%s\n' $(CHECK_LIB)/reset_results_pkg.sv $(RTL_MODELS) $(1) $(CHECK_LIB)/reset_watch.sv $(TILE_BENCH); } > $(2)
endef

check-fourstate:
	$(call require,$(SCAN_NETLIST))
	$(cell_models)
	$(call rtl_bench_list,designs/murre_cluster.json,,$(CLUSTER_BENCH),$(FOURSTATE)/cluster_rtl.f)
	$(call sim_pass,$(FOURSTATE)/cluster_rtl.f,reset_cluster_tb,$(FOURSTATE)/cluster_rtl.log,$(SIM_CLUSTER_RTL),$(RESET_PASS))
	$(call rtl_bench_list,designs/murre_tile.json,,$(TILE_BENCH),$(FOURSTATE)/tile_rtl.f)
	$(call sim_pass,$(FOURSTATE)/tile_rtl.f,reset_tile_tb,$(FOURSTATE)/tile_rtl.log,$(SIM_RTL),$(RESET_PASS))
	$(call tile_netlist_list,$(SCAN_NETLIST),$(FOURSTATE)/tile_netlist.f)
	$(call sim_pass,$(FOURSTATE)/tile_netlist.f,reset_tile_tb,$(FOURSTATE)/tile_netlist.log,$(SIM_GATES),$(RESET_PASS))

# Each patch removes one control register's reset from a copy of the RTL
RESET_CASES = $(CHECKS)/cases

# $(1) patch, $(2) folder of the copies (the reset cases when not given)
define patched_rtl
	@rm -rf $(or $(2),$(RESET_CASES))/$(1) && mkdir -p $(or $(2),$(RESET_CASES))/$(1)
	@cp -r rtl $(or $(2),$(RESET_CASES))/$(1)/
	@patch -s -p1 -d $(or $(2),$(RESET_CASES))/$(1) < tests/cases/$(1).patch || \
	    { echo "$(1): the patch no longer applies"; exit 1; }
endef

check-fourstate-fails:
	$(call patched_rtl,fourstate_arvalid_reset)
	$(call rtl_bench_list,designs/murre_cluster.json,$(RESET_CASES)/fourstate_arvalid_reset/,$(CLUSTER_BENCH),$(RESET_CASES)/fourstate_arvalid_reset/run.f)
	$(call sim_fail,$(RESET_CASES)/fourstate_arvalid_reset/run.f,reset_cluster_tb,$(RESET_CASES)/fourstate_arvalid_reset/run.log,$(SIM_CLUSTER_RTL),fourstate: m_axi_arvalid is x after edge 4 )
	$(call patched_rtl,fourstate_code_req_reset)
	$(call rtl_bench_list,designs/murre_tile.json,$(RESET_CASES)/fourstate_code_req_reset/,$(TILE_BENCH),$(RESET_CASES)/fourstate_code_req_reset/run.f)
	$(call sim_fail,$(RESET_CASES)/fourstate_code_req_reset/run.f,reset_tile_tb,$(RESET_CASES)/fourstate_code_req_reset/run.log,$(SIM_RTL),fourstate: code_req_valid is x after edge 2 )

# ============================================================================
# Metal revision
# ============================================================================
# The cluster bench's revision run, on the RTL as it stands (revision 0) and
# on a copy patched to revision 1. The unpatched RTL must fail the run when
# the bench expects revision 1.

REVISION       = $(CHECKS)/revision
REVISION_CASES = $(CHECKS)/revision-cases
REVISION_PATCH = eco_revision_1
REVISION_PASS  = ^BENCH PASS$$
REVISION_FAIL  = ^ERROR: tile 0 REVISION bits 3:0: expected 1, seen 0 \(cycle
REVISION_SPINE = ^ERROR: spine REVISION bits 3:0: expected 1, seen 0 \(cycle
SIM_BENCH     := --timescale 1ns/1ps

# $(1) folder in place of the repository, $(2) list
define bench_list
	@mkdir -p $(dir $(2))
	@sed 's|^rtl/|$(1)rtl/|' tb/files.f > $(2)
endef

# $(1) log
define revision_result
	@grep -E '^NOTE (revision|run revision:)' $(1)
endef

check-revision:
	$(call bench_list,,$(REVISION)/bench.f)
	$(call sim_pass,$(REVISION)/bench.f,murre_cluster_tb,$(REVISION)/revision_0.log,$(SIM_BENCH) +test=revision,$(REVISION_PASS))
	$(call revision_result,$(REVISION)/revision_0.log)
	$(call patched_rtl,$(REVISION_PATCH),$(REVISION_CASES))
	$(call bench_list,$(REVISION_CASES)/$(REVISION_PATCH)/,$(REVISION_CASES)/$(REVISION_PATCH)/bench.f)
	$(call sim_pass,$(REVISION_CASES)/$(REVISION_PATCH)/bench.f,murre_cluster_tb,$(REVISION_CASES)/$(REVISION_PATCH)/revision_1.log,$(SIM_BENCH) +test=revision +revision=1,$(REVISION_PASS))
	$(call revision_result,$(REVISION_CASES)/$(REVISION_PATCH)/revision_1.log)

# The RTL as it stands against revision 1
check-revision-fails:
	$(call bench_list,,$(REVISION_CASES)/unpatched/bench.f)
	$(call sim_fail,$(REVISION_CASES)/unpatched/bench.f,murre_cluster_tb,$(REVISION_CASES)/unpatched/revision_1.log,$(SIM_BENCH) +test=revision +revision=1,$(REVISION_FAIL))
	@grep -Eq '$(REVISION_SPINE)' $(REVISION_CASES)/unpatched/revision_1.log || \
	    { echo "murre_cluster_tb: no spine REVISION mismatch, see $(REVISION_CASES)/unpatched/revision_1.log"; exit 1; }
