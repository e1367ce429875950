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
FLOOR_CHECK := scripts/check_floorplan.tcl

# $(call run_stage,NAME,INPUTS,OUTPUT,COMMAND). A stage runs again only when the hash of its input
# files and the tool versions differs from the one stored by its last good run, or OUTPUT is gone.
define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@for input in $(2); do [ -f $$input ] || { echo "$(1): input $$input is missing"; exit 1; }; done; \
	sum=$$( { sha256sum $(2); echo '$(TOOL_VERSIONS)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ -f $(FLOW_BUILD)/$(1).sha256 ] && [ "$$(cat $(FLOW_BUILD)/$(1).sha256)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_BUILD)/$(1).sha256; \
	  echo "$(1): running, log in $(FLOW_LOGS)/$(1).log"; \
	  if $(4); then echo $$sum > $(FLOW_BUILD)/$(1).sha256; \
	  else tail -n 25 $(FLOW_LOGS)/$(1).log; echo "$(1): failed"; exit 1; fi; \
	fi
endef

# $(call timing_stage,CHECKPOINT,MODE)
timing_stage = TIMING_STAGE=$(1) TIMING_MODE=$(2) $(call layout,flow/timing.tcl,$(FLOW_LOGS)/timing_$(1)_$(2).log)

.PHONY: synth floorplan scan_swap power global_place scan_stitch detail_place place ci-flow
.PHONY: flow-timing flow-picture flow-check flow-record

synth:
	@mkdir -p $(FLOW_BUILD)/results
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(FLOW_BUILD)/files.f
	$(call run_stage,synth,$(RTL_FILES) $(FLOW_BUILD)/files.f $(FUNC_SDC) tools/synth.tcl,$(SYNTH_NETLIST),$(call synthesize,$(FLOW_BUILD)/files.f,$(FUNC_SDC),$(FLOW_BUILD),$(FLOW_LOGS)/synth.log))

floorplan: synth
	$(call run_stage,floorplan,$(SYNTH_NETLIST) $(FUNC_SDC) flow/floorplan.tcl $(FLOW_COMMON),$(FLOW_BUILD)/floorplan.odb,$(call layout,flow/floorplan.tcl,$(FLOW_LOGS)/floorplan.log))

scan_swap: floorplan
	$(call run_stage,scan_swap,$(FLOW_BUILD)/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON),$(FLOW_BUILD)/scan_swap.odb,$(call layout,flow/scan_swap.tcl,$(FLOW_LOGS)/scan_swap.log))

power: scan_swap
	$(call run_stage,power,$(FLOW_BUILD)/scan_swap.odb flow/power.tcl $(FLOW_COMMON),$(FLOW_BUILD)/power.odb,$(call layout,flow/power.tcl,$(FLOW_LOGS)/power.log))

global_place: power
	$(call run_stage,global_place,$(FLOW_BUILD)/power.odb $(FUNC_SDC) flow/global_place.tcl $(FLOW_COMMON),$(FLOW_BUILD)/global_place.odb,$(call layout,flow/global_place.tcl,$(FLOW_LOGS)/global_place.log))

scan_stitch: global_place
	$(call run_stage,scan_stitch,$(FLOW_BUILD)/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON),$(FLOW_BUILD)/scan_stitch.odb,$(call layout,flow/scan_stitch.tcl,$(FLOW_LOGS)/scan_stitch.log))

detail_place: scan_stitch
	$(call run_stage,place,$(FLOW_BUILD)/scan_stitch.odb $(FUNC_SDC) flow/detail_place.tcl $(FLOW_COMMON),$(PLACED_DEF),$(call layout,flow/detail_place.tcl,$(FLOW_LOGS)/place.log))

place: detail_place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flow-timing flow-check flow-picture flow-record CHECKPOINT=place

# Reports on a checkpoint: timing in both modes, then the floorplan and scan targets.
CHECKPOINT ?= place
FLOOR_CHECK_DESIGN ?= $(FLOW_BUILD)/$(CHECKPOINT).odb
flow-timing:
	$(call run_stage,timing_$(CHECKPOINT)_func,$(FLOW_BUILD)/$(CHECKPOINT).odb $(FUNC_SDC) flow/timing.tcl $(FLOW_COMMON),$(FLOW_REPORTS)/$(CHECKPOINT)_func.summary.txt,$(call timing_stage,$(CHECKPOINT),func))
	$(call run_stage,timing_$(CHECKPOINT)_shift,$(FLOW_BUILD)/$(CHECKPOINT).odb $(FLOW_REPORTS)/$(CHECKPOINT)_func.endpoints.txt $(SHIFT_SDC) flow/timing.tcl $(FLOW_COMMON),$(FLOW_REPORTS)/$(CHECKPOINT)_shift.summary.txt,$(call timing_stage,$(CHECKPOINT),shift))

flow-check:
	$(call run_stage,check_$(CHECKPOINT),$(FLOOR_CHECK_DESIGN) $(FLOOR_CHECK),$(FLOW_REPORTS)/$(CHECKPOINT)_floorplan_check.txt,CHECK_DESIGN=$(FLOOR_CHECK_DESIGN) $(call layout,$(FLOOR_CHECK),$(FLOW_LOGS)/check_$(CHECKPOINT).log) && grep -E '^(ok|MISS) |misses' $(FLOW_LOGS)/check_$(CHECKPOINT).log > $(FLOW_REPORTS)/$(CHECKPOINT)_floorplan_check.txt)

flow-picture:
	$(call run_stage,picture,$(PLACED_DEF) flow/image.tcl,$(FLOW_REPORTS)/thp_codec_placed.png,$(call picture,flow/image.tcl,$(FLOW_LOGS)/picture.log))

# One block of figures a run, appended for the run records unless it repeats the last one.
flow-record:
	@{ grep -h '^floorplan:' $(FLOW_LOGS)/floorplan.log; \
	  echo "synthesis: $$(head -n 4 $(FLOW_REPORTS)/synth_results.txt | tail -n 3 | paste -sd ' ')"; \
	  grep -h 'Final overflow' $(FLOW_LOGS)/global_place.log | sed 's/^.*Final/global placement: final/'; \
	  cat $(FLOW_REPORTS)/$(CHECKPOINT)_func.summary.txt $(FLOW_REPORTS)/$(CHECKPOINT)_shift.summary.txt; \
	  tail -n 1 $(FLOW_REPORTS)/$(CHECKPOINT)_floorplan_check.txt; } > $(FLOW_BUILD)/record.new
	@if ! cmp -s $(FLOW_BUILD)/record.new $(FLOW_BUILD)/record.last; then \
	  { echo "== $$(date -u '+%Y-%m-%d %H:%M') $(CHECKPOINT)"; cat $(FLOW_BUILD)/record.new; } >> $(FLOW_BUILD)/runs.txt; \
	fi; \
	mv $(FLOW_BUILD)/record.new $(FLOW_BUILD)/record.last
	@cat $(FLOW_BUILD)/record.last

# CI: the flow through placement, then the checks on the placed design. It fails on an SDC line that
# matches nothing (every stage that reads one), an endpoint that no mode constrains (timing), an
# illegal macro or an unconnected supply (floorplan check). PLACED_DEF is the input of the early sign-off.
ci-flow: detail_place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flow-timing flow-check CHECKPOINT=place
