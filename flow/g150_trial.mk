# Timing trial of release 1.3's sources at the period of the 150 MHz grade, with the outline and
# pins of 1.0 given, through the clock tree and global route. A measurement: no release is built.

ifndef RX_LOST_DESIGN
$(error flow/g150_trial.mk must be included after eco/rx_lost.mk)
endif

G150_TRIAL_BUILD := build/g150_trial
G150_TRIAL_PERIOD ?= 6.666
G150_TRIAL_SOURCES := $(G150_TRIAL_BUILD)/src
G150_TRIAL_DESIGN := $(G150_TRIAL_SOURCES)/design.json
G150_OUTLINE := flow/outline_1.0.tcl
G150_TRIAL_SETTINGS = FLOW_BUILD=$(G150_TRIAL_BUILD) SYM_CLK_PERIOD=$(G150_TRIAL_PERIOD) CROSSING_BOUND=$(G150_TRIAL_PERIOD) \
  FLOORPLAN_OUTLINE=$(G150_OUTLINE)

.PHONY: g150-trial g150-trial-stages g150-trial-groups g150-trial-frozen g150-trial-free g150-control g150-outline

g150-trial: $(G150_TRIAL_DESIGN)
	$(MAKE) --no-print-directory g150-trial-stages $(G150_TRIAL_SETTINGS) RTL_FILES="$(call eco_files,d["files"],$(G150_TRIAL_DESIGN))"

# the 1.3 sources: all three release patches and no other change
$(G150_TRIAL_DESIGN): $(ECO_PATCH) $(SPARES_PATCH) $(RX_LOST_PATCH) design.json $(RTL_FILES) $(BENCH_FILES) eco/sources.py
	python3 eco/sources.py $(G150_TRIAL_SOURCES) $(ECO_PATCH) $(SPARES_PATCH) $(RX_LOST_PATCH)

# The floorplan check of the placement is reported and does not stop the trial, which goes on to
# the tree (the place target's picture is left out).
g150-trial-stages: detail_place
	-$(MAKE) --no-print-directory flow-check CHECKPOINT=place
	$(MAKE) --no-print-directory flow-timing flow-record CHECKPOINT=place
	$(MAKE) --no-print-directory cts -o place
	$(MAKE) --no-print-directory route-margin MARGIN_STAGE=cts
	$(MAKE) --no-print-directory g150-trial-groups GROUP_STAGE=cts GROUP_PARASITICS=placement
	$(MAKE) --no-print-directory g150-trial-groups GROUP_STAGE=cts GROUP_PARASITICS=global_route
	$(MAKE) --no-print-directory g150-trial-groups GROUP_STAGE=cts GROUP_PARASITICS=placement GROUP_MODE=shift
	$(MAKE) --no-print-directory g150-trial-frozen

# Setup by path group at the slow corner, with the worst path of each group and cells by unit;
# GROUP_PARASITICS=extracted with GROUP_SPEF_DIR reads sign-off's extraction of a routed checkpoint
GROUP_STAGE ?= cts
GROUP_PARASITICS ?= placement
GROUP_MODE ?= func
GROUP_NAME = $(GROUP_STAGE)_$(GROUP_PARASITICS)_$(GROUP_MODE)
g150-trial-groups:
	$(call run_stage,groups_$(GROUP_NAME),$(FLOW_BUILD)/$(GROUP_STAGE).odb $(FUNC_SDC) $(SHIFT_SDC) scripts/group_report.tcl $(FLOW_COMMON) $(if $(GROUP_SPEF_DIR),$(GROUP_SPEF_DIR)/slow_1p08V_125C.spef),$(FLOW_REPORTS)/$(GROUP_NAME)_groups.txt,GROUP_STAGE=$(GROUP_STAGE) GROUP_PARASITICS=$(GROUP_PARASITICS) GROUP_MODE=$(GROUP_MODE) $(call layout,scripts/group_report.tcl,$(FLOW_LOGS)/groups_$(GROUP_NAME).log))
	@cat $(FLOW_REPORTS)/$(GROUP_NAME)_groups.txt

# A control: the same layout at 6.666 ns from the netlist synthesized at 7.518 ns, as 1.3 was,
# which tells the share of synthesis from that of the layout in the trial's slack.
G150_CONTROL_BUILD := build/g150_control
G150_CONTROL_SETTINGS = FLOW_BUILD=$(G150_CONTROL_BUILD) RTL_FILES="$(call eco_files,d["files"],$(G150_TRIAL_DESIGN))"
g150-control: $(G150_TRIAL_DESIGN)
	$(MAKE) --no-print-directory synth $(G150_CONTROL_SETTINGS)
	$(MAKE) --no-print-directory detail_place -o synth $(G150_CONTROL_SETTINGS) SYM_CLK_PERIOD=$(G150_TRIAL_PERIOD) \
	  CROSSING_BOUND=$(G150_TRIAL_PERIOD) FLOORPLAN_OUTLINE=$(G150_OUTLINE)
	$(MAKE) --no-print-directory flow-timing flow-record cts g150-trial-groups -o place $(G150_CONTROL_SETTINGS) \
	  SYM_CLK_PERIOD=$(G150_TRIAL_PERIOD) CROSSING_BOUND=$(G150_TRIAL_PERIOD) FLOORPLAN_OUTLINE=$(G150_OUTLINE) CHECKPOINT=place GROUP_STAGE=cts

# The die, the core, the pins and their order of the placed trial against the 1.3 final DEF
g150-trial-frozen:
	signoff run signoff/thp_codec_g150_trial.toml -D layout=$(FLOW_BUILD) -j $(SIGNOFF_CORES) --only frozen \
	  --out $(SIGNOFF_OUT)/$(notdir $(FLOW_BUILD))_frozen

# The same trial placed without the given outline, as the 1.0 floorplan would size it: its frozen
# check must fail.
G150_FREE_BUILD := build/g150_free
g150-trial-free: $(G150_TRIAL_DESIGN)
	$(MAKE) --no-print-directory detail_place FLOW_BUILD=$(G150_FREE_BUILD) SYM_CLK_PERIOD=$(G150_TRIAL_PERIOD) \
	  CROSSING_BOUND=$(G150_TRIAL_PERIOD) RTL_FILES="$(call eco_files,d["files"],$(G150_TRIAL_DESIGN))"
	mkdir -p $(G150_FREE_BUILD)/src && cp $(G150_TRIAL_DESIGN) $(G150_FREE_BUILD)/src/
	@$(MAKE) --no-print-directory g150-trial-frozen FLOW_BUILD=$(G150_FREE_BUILD) > $(G150_FREE_BUILD)/frozen.txt 2>&1; \
	  status=$$?; cat $(G150_FREE_BUILD)/frozen.txt; \
	  [ $$status -ne 0 ] && grep -q '^FAIL  frozen' $(G150_FREE_BUILD)/frozen.txt && grep -q 'fail outline' $(G150_FREE_BUILD)/frozen.txt \
	  || { echo "g150-trial-free: the frozen check did not fail on the outline"; exit 1; }
	@echo "g150-trial-free: without the given outline the frozen check fails, as it must"

# The outline file from the 1.0 final DEF; releases 1.1 to 1.3 keep the same die, core and pins.
g150-outline: $(FINAL_DEF)
	python3 scripts/outline_from_def.py $(FINAL_DEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef 1.0 $(G150_OUTLINE)

# Power estimate of a checkpoint on the workload at the typical corner, for example
# make power-estimate POWER_CHECKPOINT=build/g150_trial/cts.odb POWER_PERIOD=6.666 POWER_SOURCES=build/g150_trial/src
# Release 1.3's final layout at 7.518 ns (the defaults) calibrates it against sign-off's figure.
POWER_CHECKPOINT ?= build/rx_lost/final.odb
POWER_SCOPE ?= thp_codec_tb/dut
POWER_LAYOUT = $(patsubst %/,%,$(dir $(POWER_CHECKPOINT)))
POWER_STAGE = $(basename $(notdir $(POWER_CHECKPOINT)))
POWER_REPORTS = $(POWER_BUILD)/$(notdir $(POWER_LAYOUT))
.PHONY: power-estimate
power-estimate: power-activity
	@test -f $(POWER_CHECKPOINT) || { echo "power-estimate: $(POWER_CHECKPOINT) is missing"; exit 1; }
	@mkdir -p $(POWER_REPORTS)
	@rm -f $(POWER_REPORTS)/$(POWER_STAGE)_power.txt
	FLOW_BUILD=$(POWER_LAYOUT) POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_REPORTS=$(POWER_REPORTS) SYM_CLK_PERIOD=$(POWER_PERIOD) \
	  $(call layout,scripts/power_estimate.tcl,$(POWER_REPORTS)/$(POWER_STAGE)_power.log) \
	  || { tail -n 5 $(POWER_REPORTS)/$(POWER_STAGE)_power.log; echo "power-estimate: failed"; exit 1; }
	@grep -q '^power estimate: ' $(POWER_REPORTS)/$(POWER_STAGE)_power.txt || { echo "power-estimate: no figure"; exit 1; }
	@cat $(POWER_REPORTS)/$(POWER_STAGE)_power.txt
