# Physical flow of thp_codec through placement

FLOW_BUILD ?= build/flow
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

export FLOW_BUILD PLATFORM_DIR SRAM_DIR FUNC_SDC SHIFT_SDC TOOL_THREADS

FLOW_COMMON := flow/common.tcl
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports
SYNTH_NETLIST := $(FLOW_BUILD)/results/synth.v
PLACED_DEF := $(FLOW_BUILD)/place.def
FINAL_DEF := $(FLOW_BUILD)/results/final.def
FINAL_GDS := $(FLOW_BUILD)/results/final.gds
FLOOR_CHECK := scripts/check_floorplan.tcl

# Settings of a speed grade (SYM_CLK_PERIOD and CROSSING_BOUND, read by the constraints), a given
# outline (FLOORPLAN_OUTLINE, read by the floorplan), planned reset trees (RESET_TREE_FANOUT, read
# by detailed placement) and port registers held to the mean (PORT_REGISTER_SKEW, read by the
# tree stage). The compact die adds the fills of the north band and the receive column
# (FLOORPLAN_NORTH_FILL, FLOORPLAN_RECEIVE_FILL), the lanes at the stack's ends (FLOORPLAN_EAST_LANE,
# FLOORPLAN_WEST_TURN), the placer's share of routing capacity (PLACEMENT_ROUTE_TARGET), the hold
# margin of repair (HOLD_REPAIR_MARGIN), the router's layer adjustments, slack weighting and
# allowance over the adjusted capacity (ROUTE_ADJUSTMENTS, ROUTE_CRITICAL_NETS, ROUTE_OVER_CAPACITY),
# the layers of the metric, write and read buses (METRIC_BUS_LAYERS, WRITE_BUS_LAYERS,
# READ_BUS_LAYERS), nets at double spacing (SPACED_NETS), islands that may be left out
# (ISLANDS_MAY_MISS) and the floorplan check's region limits (FLOOR_REGION_LIMIT,
# FLOOR_FINAL_REGION_LIMIT). Release 1.0 sets none of them.
FLOW_SETTINGS = $(strip $(if $(SYM_CLK_PERIOD),period $(SYM_CLK_PERIOD)) $(if $(CROSSING_BOUND),crossing $(CROSSING_BOUND)) \
  $(if $(FLOORPLAN_OUTLINE),outline $(FLOORPLAN_OUTLINE)) $(if $(RESET_TREE_FANOUT),reset tree $(RESET_TREE_FANOUT)) \
  $(if $(PORT_REGISTER_SKEW),port skew $(PORT_REGISTER_SKEW)) $(if $(FLOORPLAN_NORTH_FILL),north fill $(FLOORPLAN_NORTH_FILL)) \
  $(if $(FLOORPLAN_RECEIVE_FILL),receive fill $(FLOORPLAN_RECEIVE_FILL)) $(if $(HOLD_REPAIR_MARGIN),hold margin $(HOLD_REPAIR_MARGIN)) \
  $(if $(ROUTE_OVER_CAPACITY),over capacity $(ROUTE_OVER_CAPACITY)) $(if $(SPACED_NETS),spaced nets $(SPACED_NETS)) \
  $(if $(METRIC_BUS_LAYERS),metric buses $(METRIC_BUS_LAYERS)) \
  $(if $(WRITE_BUS_LAYERS),write buses $(WRITE_BUS_LAYERS)) \
  $(if $(ROUTE_ADJUSTMENTS),adjustments $(ROUTE_ADJUSTMENTS)) \
  $(if $(FLOORPLAN_EAST_LANE),east lane $(FLOORPLAN_EAST_LANE)) \
  $(if $(PLACEMENT_ROUTE_TARGET),route target $(PLACEMENT_ROUTE_TARGET)) $(if $(FLOOR_REGION_LIMIT),region limit $(FLOOR_REGION_LIMIT)) \
  $(if $(READ_BUS_LAYERS),read buses $(READ_BUS_LAYERS)) $(if $(FLOORPLAN_WEST_TURN),west turn $(FLOORPLAN_WEST_TURN)) \
  $(if $(ROUTE_CRITICAL_NETS),critical nets $(ROUTE_CRITICAL_NETS)) \
  $(if $(ISLANDS_MAY_MISS),islands may miss) $(if $(FLOOR_FINAL_REGION_LIMIT),final region limit $(FLOOR_FINAL_REGION_LIMIT)))

# $(call run_stage,NAME,INPUTS,OUTPUT,COMMAND). A stage runs again only when the hash of its input
# files, the tool versions and the settings differs from the one stored by its last good run, or
# OUTPUT is gone.
define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@for input in $(2); do [ -f $$input ] || { echo "$(1): input $$input is missing"; exit 1; }; done; \
	sum=$$( { sha256sum $(2); echo '$(TOOL_VERSIONS)$(FLOW_SETTINGS)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ -f $(FLOW_BUILD)/$(1).sha256 ] && [ "$$(cat $(FLOW_BUILD)/$(1).sha256)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_BUILD)/$(1).sha256; \
	  echo "$(1): running, log in $(FLOW_LOGS)/$(1).log"; \
	  start=$$(date +%s); \
	  if $(4); then echo $$sum > $(FLOW_BUILD)/$(1).sha256; echo $$(( $$(date +%s) - start )) > $(FLOW_BUILD)/$(1).seconds; \
	  else tail -n 25 $(FLOW_LOGS)/$(1).log; echo "$(1): failed"; exit 1; fi; \
	fi
endef

# $(call timing_stage,CHECKPOINT,MODE,CORNER)
timing_stage = TIMING_STAGE=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) $(call layout,flow/timing.tcl,$(FLOW_LOGS)/timing_$(1)_$(2)_$(3).log)

.PHONY: synth floorplan scan_swap power global_place scan_stitch detail_place place cts route final gds ci-flow
.PHONY: flow-timing flow-picture flow-routed-pictures flow-check flow-record route-margin floorplan-picture

synth:
	@mkdir -p $(FLOW_BUILD)/results
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(FLOW_BUILD)/files.f
	$(call run_stage,synth,$(RTL_FILES) $(FLOW_BUILD)/files.f $(FUNC_SDC) tools/synth.tcl,$(SYNTH_NETLIST),$(call synthesize,$(FLOW_BUILD)/files.f,$(FUNC_SDC),$(FLOW_BUILD),$(FLOW_LOGS)/synth.log))

floorplan: synth
	$(call run_stage,floorplan,$(SYNTH_NETLIST) $(FUNC_SDC) flow/floorplan.tcl $(FLOW_COMMON) $(FLOORPLAN_OUTLINE),$(FLOW_BUILD)/floorplan.odb,$(call layout,flow/floorplan.tcl,$(FLOW_LOGS)/floorplan.log))

scan_swap: floorplan
	$(call run_stage,scan_swap,$(FLOW_BUILD)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON),$(FLOW_BUILD)/scan_swap.odb,$(call layout,flow/scan_swap.tcl,$(FLOW_LOGS)/scan_swap.log))

power: scan_swap
	$(call run_stage,power,$(FLOW_BUILD)/scan_swap.odb flow/power.tcl $(FLOW_COMMON),$(FLOW_BUILD)/power.odb,$(call layout,flow/power.tcl,$(FLOW_LOGS)/power.log))

global_place: power
	$(call run_stage,global_place,$(FLOW_BUILD)/power.odb $(FUNC_SDC) flow/global_place.tcl $(FLOW_COMMON),$(FLOW_BUILD)/global_place.odb,$(call layout,flow/global_place.tcl,$(FLOW_LOGS)/global_place.log))

scan_stitch: global_place
	$(call run_stage,scan_stitch,$(FLOW_BUILD)/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON),$(FLOW_BUILD)/scan_stitch.odb,$(call layout,flow/scan_stitch.tcl,$(FLOW_LOGS)/scan_stitch.log))

detail_place: scan_stitch
	$(call run_stage,place,$(FLOW_BUILD)/scan_stitch.odb $(FUNC_SDC) flow/detail_place.tcl flow/reset_tree.tcl $(FLOW_COMMON),$(PLACED_DEF),$(call layout,flow/detail_place.tcl,$(FLOW_LOGS)/place.log))

place: detail_place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flow-timing flow-check flow-picture flow-record CHECKPOINT=place

# After placement: clock trees and repair at both corners, global and detailed route, the final
# database and netlist, and the GDS.
cts: place
	$(call run_stage,cts,$(PLACED_DEF) $(FUNC_SDC) flow/cts.tcl $(FLOW_COMMON),$(FLOW_BUILD)/cts.odb,$(call layout,flow/cts.tcl,$(FLOW_LOGS)/cts.log))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flow-timing flow-record CHECKPOINT=cts

route: cts
	$(call run_stage,route,$(FLOW_BUILD)/cts.odb $(FUNC_SDC) $(SHIFT_SDC) flow/route.tcl $(FLOW_COMMON) $(SPACED_NETS),$(FLOW_BUILD)/route.def,$(call layout,flow/route.tcl,$(FLOW_LOGS)/route.log))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flow-timing flow-record CHECKPOINT=route

final: route
	$(call run_stage,final,$(FLOW_BUILD)/route.odb flow/final.tcl $(FLOW_COMMON),$(FINAL_DEF),$(call layout,flow/final.tcl,$(FLOW_LOGS)/final.log))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flow-timing flow-check flow-routed-pictures flow-record CHECKPOINT=final

GDS_INPUTS := $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
comma := ,
empty :=
space := $(empty) $(empty)
GDS_ARGUMENTS := -rd design=$(FINAL_DEF) -rd out=$(FINAL_GDS) -rd top=thp_codec \
  -rd tech=$(word 1,$(GDS_INPUTS)) -rd layer_map=$(word 2,$(GDS_INPUTS)) \
  -rd lefs=$(subst $(space),$(comma),$(wordlist 3,5,$(GDS_INPUTS))) \
  -rd cells=$(subst $(space),$(comma),$(wordlist 6,7,$(GDS_INPUTS)))
gds: final
	$(call run_stage,gds,$(FINAL_DEF) flow/gds.py $(GDS_INPUTS),$(FINAL_GDS),$(call stream,flow/gds.py,$(GDS_ARGUMENTS),$(FLOW_LOGS)/gds.log))
	@grep -h '^gds:' $(FLOW_LOGS)/gds.log

# Reports on a checkpoint: timing in both modes at the slow corner (the shift run also fails on an
# endpoint that neither mode constrains) and at the fast corner, one session each.
CHECKPOINT ?= place
FLOOR_CHECK_DESIGN ?= $(FLOW_BUILD)/$(CHECKPOINT).odb
TIMING_INPUTS = $(FLOW_BUILD)/$(CHECKPOINT).odb flow/timing.tcl $(FLOW_COMMON)
flow-timing:
	$(call run_stage,timing_$(CHECKPOINT)_func,$(TIMING_INPUTS) $(FUNC_SDC),$(FLOW_REPORTS)/$(CHECKPOINT)_func.summary.txt,$(call timing_stage,$(CHECKPOINT),func,slow))
	$(call run_stage,timing_$(CHECKPOINT)_shift,$(TIMING_INPUTS) $(FLOW_REPORTS)/$(CHECKPOINT)_func.endpoints.txt $(SHIFT_SDC),$(FLOW_REPORTS)/$(CHECKPOINT)_shift.summary.txt,$(call timing_stage,$(CHECKPOINT),shift,slow))
	$(call run_stage,timing_$(CHECKPOINT)_func_fast,$(TIMING_INPUTS) $(FUNC_SDC),$(FLOW_REPORTS)/$(CHECKPOINT)_func_fast.summary.txt,$(call timing_stage,$(CHECKPOINT),func,fast))
	$(call run_stage,timing_$(CHECKPOINT)_shift_fast,$(TIMING_INPUTS) $(SHIFT_SDC),$(FLOW_REPORTS)/$(CHECKPOINT)_shift_fast.summary.txt,$(call timing_stage,$(CHECKPOINT),shift,fast))

# FLOOR_FINAL_REGION_LIMIT, where set, bounds the regions of the final layout instead.
FLOOR_STAGE_LIMIT = $(if $(and $(FLOOR_FINAL_REGION_LIMIT),$(filter final,$(CHECKPOINT))),FLOOR_REGION_LIMIT=$(FLOOR_FINAL_REGION_LIMIT))
flow-check:
	$(call run_stage,check_$(CHECKPOINT),$(FLOOR_CHECK_DESIGN) $(FLOOR_CHECK) scripts/spare_cells.tcl,$(FLOW_REPORTS)/$(CHECKPOINT)_floorplan_check.txt,CHECK_DESIGN=$(FLOOR_CHECK_DESIGN) $(FLOOR_STAGE_LIMIT) $(call layout,$(FLOOR_CHECK),$(FLOW_LOGS)/check_$(CHECKPOINT).log) && grep -E '^(ok|MISS) |misses' $(FLOW_LOGS)/check_$(CHECKPOINT).log > $(FLOW_REPORTS)/$(CHECKPOINT)_floorplan_check.txt)

flow-picture:
	$(call run_stage,picture,$(PLACED_DEF) flow/image.tcl $(FLOW_COMMON),$(FLOW_REPORTS)/thp_codec_placed.png,IMAGE_STAGE=place $(call picture,flow/image.tcl,$(FLOW_LOGS)/picture.log))

flow-routed-pictures:
	$(call run_stage,routed_picture,$(FINAL_DEF) flow/image.tcl $(FLOW_COMMON),$(FLOW_REPORTS)/thp_codec_congestion.png,IMAGE_STAGE=final $(call picture,flow/image.tcl,$(FLOW_LOGS)/routed_picture.log))

# One block of figures a run, appended for the run records unless it repeats the last one.
flow-record:
	@{ if [ $(CHECKPOINT) = place ]; then \
	    grep -h '^floorplan:' $(FLOW_LOGS)/floorplan.log; \
	    echo "synthesis: $$(head -n 4 $(FLOW_REPORTS)/synth_results.txt | tail -n 3 | paste -sd ' ')"; \
	    grep -h 'Final overflow' $(FLOW_LOGS)/global_place.log | sed 's/^.*Final/global placement: final/'; \
	  else \
	    grep -h -E '^(global route|final:)' $(FLOW_LOGS)/$(CHECKPOINT).log; \
	    echo "stage run time: $$(cat $(FLOW_BUILD)/$(CHECKPOINT).seconds) s"; \
	  fi; \
	  for summary in func shift func_fast shift_fast; do cat $(FLOW_REPORTS)/$(CHECKPOINT)_$$summary.summary.txt; done; \
	  if [ -f $(FLOW_REPORTS)/$(CHECKPOINT)_floorplan_check.txt ]; then tail -n 1 $(FLOW_REPORTS)/$(CHECKPOINT)_floorplan_check.txt; fi; \
	} > $(FLOW_BUILD)/record.new
	@if ! cmp -s $(FLOW_BUILD)/record.new $(FLOW_BUILD)/record_$(CHECKPOINT).last; then \
	  { echo "== $$(date -u '+%Y-%m-%d %H:%M') $(CHECKPOINT)"; cat $(FLOW_BUILD)/record.new; } >> $(FLOW_BUILD)/runs.txt; \
	fi; \
	mv $(FLOW_BUILD)/record.new $(FLOW_BUILD)/record_$(CHECKPOINT).last
	@cat $(FLOW_BUILD)/record_$(CHECKPOINT).last

# CI: the flow through placement, then the checks on the placed design. It fails on an SDC line that
# matches nothing (every stage that reads one), an endpoint that no mode constrains (timing), an
# illegal macro or an unconnected supply (floorplan check). PLACED_DEF is the input of the early sign-off.
ci-flow: detail_place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flow-timing flow-check CHECKPOINT=place

# Global-route headroom of a checkpoint (the tree's by default): the route again with every
# layer's capacity cut by a further 5, 10 and 15%, and the usage of each layer by region.
MARGIN_STAGE ?= cts
MARGIN_REPORTS := $(FLOW_REPORTS)/margin
route-margin:
	@mkdir -p $(MARGIN_REPORTS)
	MARGIN_STAGE=$(MARGIN_STAGE) MARGIN_REPORTS=$(MARGIN_REPORTS) $(call layout,scripts/route_margin.tcl,$(FLOW_LOGS)/margin_$(MARGIN_STAGE).log) \
	  || { tail -n 20 $(FLOW_LOGS)/margin_$(MARGIN_STAGE).log; exit 1; }
	MARGIN_STAGE=$(MARGIN_STAGE) MARGIN_REPORTS=$(MARGIN_REPORTS) $(call picture,scripts/congestion_map.tcl,$(FLOW_LOGS)/usage_$(MARGIN_STAGE).log) \
	  || { tail -n 20 $(FLOW_LOGS)/usage_$(MARGIN_STAGE).log; exit 1; }
	@grep -h '^margin:' $(FLOW_LOGS)/margin_$(MARGIN_STAGE).log > $(MARGIN_REPORTS)/$(MARGIN_STAGE).txt
	@grep -h '^usage:' $(FLOW_LOGS)/usage_$(MARGIN_STAGE).log | sort -k2,2 -k3,3 >> $(MARGIN_REPORTS)/$(MARGIN_STAGE).txt
	@[ $$(grep -c '^margin:' $(MARGIN_REPORTS)/$(MARGIN_STAGE).txt) -eq 4 ] && [ $$(grep -c '^usage:' $(MARGIN_REPORTS)/$(MARGIN_STAGE).txt) -gt 0 ] \
	  || { echo "route-margin: the reports are incomplete"; exit 1; }
	@cat $(MARGIN_REPORTS)/$(MARGIN_STAGE).txt

# The floorplan picture of the README: final cells coloured by unit, the SRAMs and the pins.
# doc/thp_codec_floorplan.png is a copy of its output.
# The spares that a metal-only change used are ringed.
# The spares ringed as used: the change's own list unless PICTURE_USED names another
PICTURE_USED ?= $(wildcard $(FLOW_BUILD)/used_spares.txt)
floorplan-picture: $(FINAL_DEF)
	python3 scripts/unit_picture.py $(FINAL_DEF) $(FLOW_REPORTS)/thp_codec_floorplan.png \
	  $(addprefix --used ,$(PICTURE_USED)) \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
