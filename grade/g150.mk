# Release 2.0: release 1.3 at a sym_clk period of 6.666 ns, laid out afresh with the 1.0 flow in
# the outline and pins of 1.0 to 1.3

ifndef RX_LOST_DESIGN
$(error grade/g150.mk must be included after eco/rx_lost.mk)
endif

G150_BUILD := build/g150
G150_PATCH := grade/g150.patch
G150_PERIOD := 6.666
G150_SOURCES := $(G150_BUILD)/src
G150_DESIGN := $(G150_SOURCES)/design.json
G150_CONFIG := signoff/thp_codec_g150.toml
G150_SIGNOFF := $(SIGNOFF_OUT)/g150
G150_BASE_BUILD := build/g150_base
G150_BASE_SOURCES := $(G150_BASE_BUILD)/src
G150_BASE_DESIGN := $(G150_BASE_SOURCES)/design.json
G150_RESET_FANOUT := 8
G150_PORT_SKEW := 0.06
G150_SETTINGS = FLOW_BUILD=$(G150_BASE_BUILD) SYM_CLK_PERIOD=$(G150_PERIOD) CROSSING_BOUND=$(G150_PERIOD) \
  FLOORPLAN_OUTLINE=flow/outline_1.0.tcl RESET_TREE_FANOUT=$(G150_RESET_FANOUT) PORT_REGISTER_SKEW=$(G150_PORT_SKEW)

.PHONY: g150 g150-sources g150-base-sources g150-stages g150-rtl-check g150-rtl-check-bad g150-source-checks g150-signoff g150-own-checks g150-power g150-groups g150-reset-trees g150-reset-trees-bad

# The layout of the 1.3 sources before the held symbol reset, then the held reset as a metal-only
# change on its routed database
g150: g150-sources g150-base-sources
	$(MAKE) --no-print-directory g150-stages $(G150_SETTINGS) RTL_FILES="$(call eco_files,d["files"],$(G150_BASE_DESIGN))"
	$(MAKE) --no-print-directory reset-assert-stages $(G150_SETTINGS) FLOW_BUILD=$(G150_BUILD) \
	  RESET_ASSERT_START=$(G150_BASE_BUILD) RESET_ASSERT_DESIGN=$(G150_DESIGN)

g150-sources: $(G150_DESIGN)

$(G150_DESIGN): $(ECO_PATCH) $(SPARES_PATCH) $(RX_LOST_PATCH) $(RESET_ASSERT_PATCH) $(G150_PATCH) design.json $(RTL_FILES) $(BENCH_FILES) eco/sources.py
	python3 eco/sources.py $(G150_SOURCES) $(ECO_PATCH) $(SPARES_PATCH) $(RX_LOST_PATCH) $(RESET_ASSERT_PATCH) $(G150_PATCH)

g150-base-sources: $(G150_BASE_DESIGN)

$(G150_BASE_DESIGN): $(ECO_PATCH) $(SPARES_PATCH) $(RX_LOST_PATCH) $(G150_PATCH) design.json $(RTL_FILES) $(BENCH_FILES) eco/sources.py
	python3 eco/sources.py $(G150_BASE_SOURCES) $(ECO_PATCH) $(SPARES_PATCH) $(RX_LOST_PATCH) $(G150_PATCH)

# Only with the grade's settings: the 1.0 flow to the tree, the headroom of its global route, then
# routing, the spare islands and revision pairs on the routed database, their route, the final
# database and the GDS.
G150_ISLAND_INPUTS = $(FLOW_BUILD)/route.odb eco/islands.tcl eco/island_lib.tcl eco/eco_lib.tcl eco/spare_plan.py $(FLOW_COMMON) $(SPACED_NETS)

g150-stages: cts
	$(MAKE) --no-print-directory route-margin MARGIN_STAGE=cts
	$(MAKE) --no-print-directory route -o cts
	$(call run_stage,islands,$(G150_ISLAND_INPUTS),$(FLOW_BUILD)/islands.odb,cp $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/base.odb && \
	  $(call layout,eco/islands.tcl,$(FLOW_LOGS)/islands.log))
	$(call run_stage,island_route,$(FLOW_BUILD)/islands.odb eco/eco_route.tcl $(FLOW_COMMON),$(FLOW_BUILD)/island_route.odb,\
	  ECO_ROUTE_FROM=islands ECO_ROUTE_TO=island_route $(call layout,eco/eco_route.tcl,$(FLOW_LOGS)/island_route.log))
	$(call run_stage,final,$(FLOW_BUILD)/island_route.odb flow/final.tcl $(FLOW_COMMON),$(FINAL_DEF),\
	  FINAL_FROM=island_route $(call layout,flow/final.tcl,$(FLOW_LOGS)/final.log))
	$(call run_stage,gds,$(FINAL_DEF) flow/gds.py $(GDS_INPUTS),$(FINAL_GDS),$(call stream,flow/gds.py,$(GDS_ARGUMENTS),$(FLOW_LOGS)/gds.log))
	$(MAKE) --no-print-directory flow-timing flow-check flow-routed-pictures flow-record CHECKPOINT=final

# The grade's RTL files are those of the 1.3 copy, byte for byte.
G150_RTL_REPORT := $(G150_BUILD)/rtl_identity.txt
g150-rtl-check: g150-sources rx-lost-sources
	@python3 scripts/same_rtl.py $(RX_LOST_DESIGN) $(G150_DESIGN) > $(G150_RTL_REPORT); status=$$?; \
	  cat $(G150_RTL_REPORT); exit $$status

# A copy of the grade's sources with one RTL file changed must fail the check.
G150_RTL_BAD := $(G150_BUILD)/rtl_bad
g150-rtl-check-bad: g150-sources rx-lost-sources
	rm -rf $(G150_RTL_BAD) && cp -r $(G150_SOURCES) $(G150_RTL_BAD)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [f.replace(sys.argv[2], sys.argv[3], 1) for f in d["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(G150_RTL_BAD)/design.json $(G150_SOURCES)/ $(G150_RTL_BAD)/
	patch -s -p1 -d $(G150_RTL_BAD) < tests/cases/g150_rtl_changed.patch
	@if python3 scripts/same_rtl.py $(RX_LOST_DESIGN) $(G150_RTL_BAD)/design.json > $(G150_RTL_BAD)/report.txt; then \
	  cat $(G150_RTL_BAD)/report.txt; echo "g150-rtl-check-bad: the changed file passed"; exit 1; \
	fi
	@grep '^differs' $(G150_RTL_BAD)/report.txt
	@echo "g150-rtl-check-bad: the check fails on the changed file, as it must"

# The grade's source checks in CI: the RTL identity and the locked bench at 6.666 ns
G150_CI_CHECKS ?= bench
g150-source-checks: g150-rtl-check
	signoff run $(G150_CONFIG) -j $(SIGNOFF_CORES) --only $(G150_CI_CHECKS) --out $(SIGNOFF_OUT)/g150_ci

# Sign-off of the grade, then the own checks of 1.3 on its layout: scan flush and four-state reset
# on the final netlist, the clock report with sign-off's parasitics, the route headroom and the
# spare report.
G150_EXPORTS := SYM_CLK_PERIOD=$(G150_PERIOD) CROSSING_BOUND=$(G150_PERIOD)
g150-signoff: g150
	signoff run $(G150_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(G150_SIGNOFF)
	$(MAKE) --no-print-directory g150-own-checks

g150-own-checks:
	$(MAKE) --no-print-directory scan-shift reset-xcheck SCAN_CHECKPOINT=$(G150_BUILD)/final.odb \
	  SCAN_BUILD=build/scansim_g150 SCAN_SYNTH_NETLIST=$(G150_BUILD)/results/synth.v
	$(MAKE) --no-print-directory clock-report CLOCK_CHECKPOINT=$(G150_BUILD)/final.odb $(G150_EXPORTS) \
	  CLOCK_SPEF_DIR=$(G150_SIGNOFF)/parasitics CLOCK_BUILD=build/clocks_g150 CLOCK_BRANCH=u_reg_file.u_rx_count_gate.u_cell
	$(MAKE) --no-print-directory route-margin FLOW_BUILD=$(G150_BUILD) MARGIN_STAGE=final $(G150_EXPORTS)
	$(MAKE) --no-print-directory g150-spare-report
	$(MAKE) --no-print-directory g150-groups
	$(MAKE) --no-print-directory g150-reset-trees

# The reset trees of the final layout in shift mode, with sign-off's extraction
RESET_TREE_REPORT = $(G150_BUILD)/reports/reset_trees.txt
g150-reset-trees:
	@mkdir -p $(dir $(RESET_TREE_REPORT))
	RESET_CHECKPOINT=$(G150_BUILD)/final.odb RESET_SPEF_DIR=$(G150_SIGNOFF)/parasitics RESET_REPORT=$(RESET_TREE_REPORT) \
	  FLOW_BUILD=$(G150_BUILD) $(G150_EXPORTS) $(call layout,scripts/reset_tree_report.tcl,$(G150_BUILD)/logs/reset_trees.log) \
	  || { tail -n 5 $(G150_BUILD)/logs/reset_trees.log; echo "g150-reset-trees: failed"; exit 1; }

# Release 1.3 has no planned reset tree, so the report must fail on it.
g150-reset-trees-bad:
	@mkdir -p build/reset_trees_bad
	@if RESET_CHECKPOINT=$(RX_LOST_BUILD)/final.odb RESET_SPEF_DIR=$(G150_SIGNOFF)/parasitics RESET_REPORT=build/reset_trees_bad/report.txt \
	  FLOW_BUILD=build/reset_trees_bad $(call layout,scripts/reset_tree_report.tcl,build/reset_trees_bad/log.txt); then \
	  echo "g150-reset-trees-bad: the report passed on a layout without reset trees"; exit 1; fi
	@grep -h 'no reset tree' build/reset_trees_bad/log.txt
	@echo "g150-reset-trees-bad: the report fails without reset trees, as it must"

# Setup by path group on the final layout with sign-off's extraction at the slow corner
g150-groups:
	$(MAKE) --no-print-directory g150-trial-groups $(G150_SETTINGS) FLOW_BUILD=$(G150_BUILD) GROUP_STAGE=final GROUP_PARASITICS=extracted \
	  GROUP_SPEF_DIR=$(G150_SIGNOFF)/parasitics

# Power by unit on the workload at the typical corner (own estimate, calibrated against sign-off on 1.3)
g150-power:
	$(MAKE) --no-print-directory power-estimate POWER_CHECKPOINT=$(G150_BUILD)/final.odb POWER_PERIOD=$(G150_PERIOD) \
	  POWER_SOURCES=$(G150_SOURCES)
