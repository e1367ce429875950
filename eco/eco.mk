# Releases 1.1 and 1.2 as ECOs: the receive symbol count on the routed database of release 1.0,
# then the revision ties and spare islands on that of release 1.1

ifndef FLOW_COMMON
$(error eco/eco.mk must be included after flow/flow.mk)
endif

BASE_BUILD := build/flow
ECO_BUILD := build/eco
ECO_PATCH := eco/rx_count.patch
ECO_SOURCES := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_SOURCES)/design.json
ECO_CONFIG := signoff/thp_codec_rx_count.toml
ECO_SIGNOFF := $(SIGNOFF_OUT)/eco
ECO_SCRIPTS := eco/rx_count_place.tcl eco/eco_lib.tcl eco/spef_without.py $(FLOW_COMMON)

# Sign-off's extraction of the 1.0 layout, which the repair round of the ECO reads.
BASE_PARASITICS := $(SIGNOFF_OUT)/base/parasitics
BASE_SPEF := $(BASE_PARASITICS)/slow_1p08V_125C.spef $(BASE_PARASITICS)/fast_1p32V_m40C.spef

# the patched sources' file lists, read when a recipe runs
eco_files = $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(or $(2),$(ECO_DESIGN)))

.PHONY: eco eco-sources eco-stages eco-source-checks eco-signoff eco-report

# The 1.0 layout first, then the ECO's stages in a make of their own with the ECO's build folder.
eco: gds $(BASE_SPEF) eco-sources
	$(MAKE) --no-print-directory eco-stages FLOW_BUILD=$(ECO_BUILD)

eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH) design.json $(RTL_FILES) $(BENCH_FILES) eco/sources.py
	python3 eco/sources.py $(ECO_SOURCES) $(ECO_PATCH)

$(BASE_SPEF) &: $(FINAL_DEF)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only parasitics --out $(SIGNOFF_OUT)/base
	@for spef in $(BASE_SPEF); do [ -s $$spef ] || { echo "eco: sign-off wrote no $$spef"; exit 1; }; done
	@touch $(BASE_SPEF)

# Only with FLOW_BUILD set to the ECO's folder: synthesis of the patched RTL, the cones of the new
# registers, the edits and repair on the 1.0 database, the incremental route, the final database
# and the GDS, then the flow's own timing, floorplan check and record of the result.
ECO_CONE := $(FLOW_BUILD)/cone.tcl
ECO_PLACE_INPUTS := $(BASE_BUILD)/final.odb $(ECO_CONE) $(ECO_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) $(BASE_SPEF)

eco-stages:
	$(MAKE) --no-print-directory synth RTL_FILES="$(call eco_files,d["files"])"
	@mkdir -p $(FLOW_LOGS)
	python3 eco/cone.py $(BASE_BUILD)/results/synth.v $(SYNTH_NETLIST) $(ECO_CONE).part > $(FLOW_LOGS)/cone.log
	@if cmp -s $(ECO_CONE).part $(ECO_CONE); then rm $(ECO_CONE).part; else mv $(ECO_CONE).part $(ECO_CONE); fi
	@cat $(FLOW_LOGS)/cone.log
	$(call run_stage,eco_place,$(ECO_PLACE_INPUTS),$(FLOW_BUILD)/eco_place.odb,cp $(BASE_BUILD)/final.odb $(FLOW_BUILD)/base.odb && \
	  ECO_CONE=$(ECO_CONE) ECO_SPEF_DIR=$(BASE_PARASITICS) $(call layout,eco/rx_count_place.tcl,$(FLOW_LOGS)/eco_place.log))
	$(call run_stage,route,$(FLOW_BUILD)/eco_place.odb eco/eco_route.tcl $(FLOW_COMMON),$(FLOW_BUILD)/route.def,$(call layout,eco/eco_route.tcl,$(FLOW_LOGS)/route.log))
	$(call run_stage,final,$(FLOW_BUILD)/route.odb flow/final.tcl $(FLOW_COMMON),$(FINAL_DEF),$(call layout,flow/final.tcl,$(FLOW_LOGS)/final.log))
	$(call run_stage,gds,$(FINAL_DEF) flow/gds.py $(GDS_INPUTS),$(FINAL_GDS),$(call stream,flow/gds.py,$(GDS_ARGUMENTS),$(FLOW_LOGS)/gds.log))
	$(MAKE) --no-print-directory flow-timing flow-check flow-record CHECKPOINT=final
	@grep -h '^eco' $(FLOW_BUILD)/reports/eco_place.txt $(FLOW_LOGS)/route.log

# The ECO's sign-off checks of the sources and the wrap test of RX_COUNT, beside those of 1.0 in CI.
# Mutants and coverage of the counter run on the 1.2 sources, which hold the same logic, to keep
# CI within its time.
ECO_CI_CHECKS ?= design,bench
eco-source-checks: eco-sources
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only $(ECO_CI_CHECKS) --out $(SIGNOFF_OUT)/eco_ci
	$(MAKE) --no-print-directory rx-count-wrap

# Sign-off of 1.1 and our own checks on its layout
eco-signoff: eco
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)
	$(MAKE) --no-print-directory rx-count-wrap
	$(MAKE) --no-print-directory scan-shift reset-xcheck SCAN_CHECKPOINT=$(ECO_BUILD)/final.odb \
	  SCAN_BUILD=build/scansim_eco SCAN_SYNTH_NETLIST=$(ECO_BUILD)/results/synth.v
	$(MAKE) --no-print-directory clock-report CLOCK_CHECKPOINT=$(ECO_BUILD)/final.odb \
	  CLOCK_SPEF_DIR=$(ECO_SIGNOFF)/parasitics CLOCK_BUILD=build/clocks_eco CLOCK_BRANCH=u_reg_file.u_rx_count_gate.u_cell
	$(MAKE) --no-print-directory route-margin FLOW_BUILD=$(ECO_BUILD) MARGIN_STAGE=eco_place

# Release 1.2: revision ties and spare islands on the routed database of release 1.1. Both
# patches go into a copy of its own.
SPARES_BUILD := build/spares
SPARES_PATCH := eco/revision.patch
SPARES_SOURCES := $(SPARES_BUILD)/src
SPARES_DESIGN := $(SPARES_SOURCES)/design.json
SPARES_CONFIG := signoff/thp_codec_spares.toml
SPARES_SIGNOFF := $(SIGNOFF_OUT)/spares
SPARES_SCRIPTS := eco/spares_place.tcl eco/island_lib.tcl eco/eco_lib.tcl eco/spare_plan.py eco/spef_without.py $(FLOW_COMMON)

# Sign-off's extraction of the 1.1 layout, which the repair round of 1.2 reads.
ECO_PARASITICS := $(SIGNOFF_OUT)/eco_base/parasitics
ECO_SPEF := $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef

.PHONY: spares spares-sources spares-stages spares-source-checks spares-signoff

spares: eco $(ECO_SPEF) spares-sources
	$(MAKE) --no-print-directory spares-stages FLOW_BUILD=$(SPARES_BUILD)

spares-sources: $(SPARES_DESIGN)

$(SPARES_DESIGN): $(ECO_PATCH) $(SPARES_PATCH) design.json $(RTL_FILES) $(BENCH_FILES) eco/sources.py
	python3 eco/sources.py $(SPARES_SOURCES) $(ECO_PATCH) $(SPARES_PATCH)

$(ECO_SPEF) &: $(ECO_BUILD)/results/final.def
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only parasitics --out $(SIGNOFF_OUT)/eco_base
	@for spef in $(ECO_SPEF); do [ -s $$spef ] || { echo "spares: sign-off wrote no $$spef"; exit 1; }; done
	@touch $(ECO_SPEF)

# Only with FLOW_BUILD set to the folder of 1.2: synthesis of the copy with both patches, the
# edits on the 1.1 database, the incremental route, the final database and the GDS.
SPARES_PLACE_INPUTS := $(ECO_BUILD)/final.odb $(SPARES_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) $(ECO_SPEF)

spares-stages:
	$(MAKE) --no-print-directory synth RTL_FILES="$(call eco_files,d["files"],$(SPARES_DESIGN))"
	$(call run_stage,eco_place,$(SPARES_PLACE_INPUTS),$(FLOW_BUILD)/eco_place.odb,cp $(ECO_BUILD)/final.odb $(FLOW_BUILD)/base.odb && \
	  ECO_SPEF_DIR=$(ECO_PARASITICS) $(call layout,eco/spares_place.tcl,$(FLOW_LOGS)/eco_place.log))
	$(call run_stage,route,$(FLOW_BUILD)/eco_place.odb eco/eco_route.tcl $(FLOW_COMMON),$(FLOW_BUILD)/route.def,$(call layout,eco/eco_route.tcl,$(FLOW_LOGS)/route.log))
	$(call run_stage,final,$(FLOW_BUILD)/route.odb flow/final.tcl $(FLOW_COMMON),$(FINAL_DEF),$(call layout,flow/final.tcl,$(FLOW_LOGS)/final.log))
	$(call run_stage,gds,$(FINAL_DEF) flow/gds.py $(GDS_INPUTS),$(FINAL_GDS),$(call stream,flow/gds.py,$(GDS_ARGUMENTS),$(FLOW_LOGS)/gds.log))
	$(MAKE) --no-print-directory flow-timing flow-check flow-record CHECKPOINT=final
	@grep -h '^eco' $(FLOW_BUILD)/reports/eco_place.txt $(FLOW_LOGS)/route.log

# The sign-off checks of the 1.2 sources, beside those of 1.0 and 1.1 in CI
SPARES_CI_CHECKS ?= design,bench,mutants,coverage
spares-source-checks: spares-sources
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_CORES) --only $(SPARES_CI_CHECKS) --out $(SIGNOFF_OUT)/spares_ci

# Sign-off of 1.2 and our own checks on its layout
spares-signoff: spares
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SPARES_SIGNOFF)
	$(MAKE) --no-print-directory scan-shift reset-xcheck SCAN_CHECKPOINT=$(SPARES_BUILD)/final.odb \
	  SCAN_BUILD=build/scansim_spares SCAN_SYNTH_NETLIST=$(SPARES_BUILD)/results/synth.v
	$(MAKE) --no-print-directory clock-report CLOCK_CHECKPOINT=$(SPARES_BUILD)/final.odb \
	  CLOCK_SPEF_DIR=$(SPARES_SIGNOFF)/parasitics CLOCK_BUILD=build/clocks_spares CLOCK_BRANCH=u_reg_file.u_rx_count_gate.u_cell
	$(MAKE) --no-print-directory route-margin FLOW_BUILD=$(SPARES_BUILD) MARGIN_STAGE=eco_place
	$(MAKE) --no-print-directory spare-report SPARE_CHECKPOINT=$(SPARES_BUILD)/final.odb
