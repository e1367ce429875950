# Release 3.0: release 1.3 at 133 MHz in the narrower slot of the cost-reduced chip, laid out afresh
# with the flow of 2.0 in its own outline

ifndef RX_LOST_DESIGN
$(error grade/compact.mk must be included after eco/rx_lost.mk)
endif

COMPACT_BUILD := build/compact
COMPACT_SOURCES := $(COMPACT_BUILD)/src
COMPACT_DESIGN := $(COMPACT_SOURCES)/design.json
COMPACT_CONFIG := signoff/thp_codec_compact.toml
COMPACT_SIGNOFF := $(SIGNOFF_OUT)/compact
COMPACT_BASE_BUILD := build/compact_base
COMPACT_BASE_SOURCES := $(COMPACT_BASE_BUILD)/src
COMPACT_BASE_DESIGN := $(COMPACT_BASE_SOURCES)/design.json
COMPACT_OUTLINE := flow/outline_compact.tcl
COMPACT_WIDTH := 1344.00
COMPACT_HEIGHT := 997.92

# Floorplan, from the units' synthesized area: the north band at 58% and the receive column an L
# at 65%, which leaves the south region near 62% (runs/13_compact.rst gives the floorplans tried).
# Placement holds each region to 70% as in 1.0. The routed layout adds the trees, repair, hold
# cells and spares, about 8 points, so its check holds the regions to 80%.
COMPACT_NORTH_FILL := 0.58
COMPACT_RECEIVE_FILL := 0.65
COMPACT_REGION_LIMITS := FLOOR_REGION_LIMIT=0.70 FLOOR_FINAL_REGION_LIMIT=0.80

# The hold margin covers the largest gap between the flow's extraction and sign-off's on hold,
# 0.135 ns on 2.0, with 0.05 ns to spare.
COMPACT_HOLD_MARGIN := 0.19

# Wiring plan. The compact has the wires of 1.0 on 10% less area.
# - The metric buses, the survivor write buses and bank 0's read words go on Metal4 and Metal5,
#   which leaves Metal2 and Metal3 to the local wiring where the receive column's two parts join
#   and along bank 0's strip.
# - The global router gets more of Metal2 and Metal3 than in 1.0, holding back 0.40 of each for
#   the detailed router instead of 0.65 and 0.5, and weighs no net by its slack, since routing,
#   not timing, is the limit here.
# - Lanes without rows: 36 um at the stack's east end, reaching down beside bank 0's strip, where
#   the write buses climb, and a turn at the west end for bank 0's read words.
# - The placer swells cells where routes would fill more than 90% of the capacity.
# - Islands that find no room in the full receive column are left out and listed.
# - The nets that the glitch check found over its bar get double spacing (flow/compact_spaced_nets.txt).
COMPACT_ROUTE_PLAN := METRIC_BUS_LAYERS=Metal4-Metal5 WRITE_BUS_LAYERS=Metal4-Metal5 READ_BUS_LAYERS=Metal4-Metal5 \
  ROUTE_ADJUSTMENTS="Metal2 0.40 Metal3 0.40 Metal4 0.15 Metal5 0.15" ROUTE_CRITICAL_NETS=0 \
  FLOORPLAN_EAST_LANE=36.0 FLOORPLAN_WEST_TURN=36.0 PLACEMENT_ROUTE_TARGET=0.9 ISLANDS_MAY_MISS=1 \
  SPACED_NETS=flow/compact_spaced_nets.txt

# The plan asks for a global route without overflow before detailed routing. The floorplans and
# wiring plans tried came down to 1 to 7 tracks at the stack's corners, so the route stage leaves
# at most 8 tracks, on edges that all keep free tracks, to the detailed router, and the miss is
# listed.
COMPACT_OVER_CAPACITY := 8

COMPACT_SETTINGS = FLOW_BUILD=$(COMPACT_BASE_BUILD) FLOORPLAN_OUTLINE=$(COMPACT_OUTLINE) \
  FLOORPLAN_NORTH_FILL=$(COMPACT_NORTH_FILL) FLOORPLAN_RECEIVE_FILL=$(COMPACT_RECEIVE_FILL) \
  RESET_TREE_FANOUT=$(G150_RESET_FANOUT) PORT_REGISTER_SKEW=$(G150_PORT_SKEW) \
  HOLD_REPAIR_MARGIN=$(COMPACT_HOLD_MARGIN) ROUTE_OVER_CAPACITY=$(COMPACT_OVER_CAPACITY) \
  $(COMPACT_REGION_LIMITS) $(COMPACT_ROUTE_PLAN)

.PHONY: compact compact-sources compact-base-sources compact-stages compact-outline compact-rtl-check compact-rtl-check-bad compact-source-checks

# The layout of the 1.3 sources before the held symbol reset, then the held reset as a metal-only
# change on its routed database
compact: compact-sources compact-base-sources
	$(MAKE) --no-print-directory compact-stages $(COMPACT_SETTINGS) RTL_FILES="$(call eco_files,d["files"],$(COMPACT_BASE_DESIGN))"
	$(MAKE) --no-print-directory reset-assert-stages $(COMPACT_SETTINGS) FLOW_BUILD=$(COMPACT_BUILD) \
	  RESET_ASSERT_START=$(COMPACT_BASE_BUILD) RESET_ASSERT_DESIGN=$(COMPACT_DESIGN)

compact-sources: $(COMPACT_DESIGN)

$(COMPACT_DESIGN): $(ECO_PATCH) $(SPARES_PATCH) $(RX_LOST_PATCH) $(RESET_ASSERT_PATCH) design.json $(RTL_FILES) $(BENCH_FILES) eco/sources.py
	python3 eco/sources.py $(COMPACT_SOURCES) $(ECO_PATCH) $(SPARES_PATCH) $(RX_LOST_PATCH) $(RESET_ASSERT_PATCH)

compact-base-sources: $(COMPACT_BASE_DESIGN)

$(COMPACT_BASE_DESIGN): $(ECO_PATCH) $(SPARES_PATCH) $(RX_LOST_PATCH) design.json $(RTL_FILES) $(BENCH_FILES) eco/sources.py
	python3 eco/sources.py $(COMPACT_BASE_SOURCES) $(ECO_PATCH) $(SPARES_PATCH) $(RX_LOST_PATCH)

# The outline file from the die of the slot and the pins of 1.0 to 1.3
compact-outline:
	python3 scripts/compact_outline.py flow/outline_1.0.tcl $(COMPACT_WIDTH) $(COMPACT_HEIGHT) $(COMPACT_OUTLINE)

# The stages of 2.0 with the compact's settings
compact-stages: g150-stages

# The compact's RTL files are those of the 1.3 copy, byte for byte.
COMPACT_RTL_REPORT := $(COMPACT_BUILD)/rtl_identity.txt
compact-rtl-check: compact-sources rx-lost-sources
	@python3 scripts/same_rtl.py $(RX_LOST_DESIGN) $(COMPACT_DESIGN) > $(COMPACT_RTL_REPORT); status=$$?; \
	  cat $(COMPACT_RTL_REPORT); exit $$status

# A copy of the compact's sources with one RTL file changed must fail the check.
COMPACT_RTL_BAD := $(COMPACT_BUILD)/rtl_bad
compact-rtl-check-bad: compact-sources rx-lost-sources
	rm -rf $(COMPACT_RTL_BAD) && cp -r $(COMPACT_SOURCES) $(COMPACT_RTL_BAD)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [f.replace(sys.argv[2], sys.argv[3], 1) for f in d["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(COMPACT_RTL_BAD)/design.json $(COMPACT_SOURCES)/ $(COMPACT_RTL_BAD)/
	patch -s -p1 -d $(COMPACT_RTL_BAD) < tests/cases/g150_rtl_changed.patch
	@if python3 scripts/same_rtl.py $(RX_LOST_DESIGN) $(COMPACT_RTL_BAD)/design.json > $(COMPACT_RTL_BAD)/report.txt; then \
	  cat $(COMPACT_RTL_BAD)/report.txt; echo "compact-rtl-check-bad: the changed file passed"; exit 1; \
	fi
	@grep '^differs' $(COMPACT_RTL_BAD)/report.txt
	@echo "compact-rtl-check-bad: the check fails on the changed file, as it must"

# The compact's source checks in CI: its RTL identity with the 1.3 copy
compact-source-checks: compact-rtl-check

# Sign-off of the compact, then the own checks of 2.0 on its layout
COMPACT_CHECK_THREADS ?= 4
.PHONY: compact-signoff compact-own-checks compact-groups compact-reset-trees compact-spare-report compact-power compact-glitch

compact-signoff: compact
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF)
	$(MAKE) --no-print-directory compact-own-checks

compact-own-checks:
	$(MAKE) --no-print-directory scan-shift reset-xcheck SCAN_CHECKPOINT=$(COMPACT_BUILD)/final.odb \
	  SCAN_BUILD=build/scansim_compact SCAN_SYNTH_NETLIST=$(COMPACT_BUILD)/results/synth.v
	$(MAKE) --no-print-directory clock-report CLOCK_CHECKPOINT=$(COMPACT_BUILD)/final.odb \
	  CLOCK_SPEF_DIR=$(COMPACT_SIGNOFF)/parasitics CLOCK_BUILD=build/clocks_compact CLOCK_BRANCH=u_reg_file.u_rx_count_gate.u_cell
	$(MAKE) --no-print-directory route-margin FLOW_BUILD=$(COMPACT_BUILD) MARGIN_STAGE=final $(COMPACT_ROUTE_PLAN)
	$(MAKE) --no-print-directory compact-spare-report
	$(MAKE) --no-print-directory compact-groups
	$(MAKE) --no-print-directory compact-reset-trees
	$(MAKE) --no-print-directory compact-glitch

compact-spare-report:
	$(MAKE) --no-print-directory spare-report SPARE_CHECKPOINT=$(COMPACT_BUILD)/final.odb SPARE_USED=$(COMPACT_BUILD)/used_spares.txt \
	  SPARE_BUILD=build/spare_report_compact SPARE_THREADS=$(COMPACT_CHECK_THREADS)

# Setup by path group on the final layout with sign-off's extraction at the slow corner
compact-groups:
	$(MAKE) --no-print-directory g150-trial-groups FLOW_BUILD=$(COMPACT_BUILD) GROUP_STAGE=final GROUP_PARASITICS=extracted \
	  GROUP_SPEF_DIR=$(COMPACT_SIGNOFF)/parasitics

compact-reset-trees:
	$(MAKE) --no-print-directory g150-reset-trees G150_BUILD=$(COMPACT_BUILD) G150_SIGNOFF=$(COMPACT_SIGNOFF) G150_EXPORTS=

# Power by unit on the workload at the typical corner (own estimate, calibrated against sign-off on 1.3)
compact-power:
	$(MAKE) --no-print-directory power-estimate POWER_CHECKPOINT=$(COMPACT_BUILD)/final.odb POWER_PERIOD=7.518 \
	  POWER_SOURCES=$(COMPACT_SOURCES)

compact-glitch:
	$(MAKE) --no-print-directory glitch-check GLITCH_CHECKPOINT=$(COMPACT_BUILD)/final.odb \
	  GLITCH_SPEF=$(COMPACT_SIGNOFF)/parasitics/fast_1p32V_m40C.spef GLITCH_BUILD=build/glitch_compact

# Views of the compact for the chip, from its layout and sign-off run, the mask list against 1.3
# (every mask new) and the check of its LEF pins against 1.3's
COMPACT_HANDOFF := build/handoff/3.0
.PHONY: compact-handoff
compact-handoff: compact
	$(MAKE) --no-print-directory handoff-views FLOW_BUILD=$(COMPACT_BUILD) HANDOFF_BUILD=$(COMPACT_HANDOFF) \
	  SIGNOFF_RUN=$(COMPACT_SIGNOFF) HANDOFF_THREADS=$(COMPACT_CHECK_THREADS)
	$(MAKE) --no-print-directory mask-list MASK_FROM=$(RX_LOST_BUILD)/results/final.gds MASK_TO=$(COMPACT_BUILD)/results/final.gds \
	  MASK_OPTIONS=--new-layout MASK_REPORT=$(COMPACT_HANDOFF)/mask_list.txt MASK_THREADS=$(COMPACT_CHECK_THREADS)
	$(MAKE) --no-print-directory compact-lef-check
