# Views of the routed block for the chip level

ifndef FLOW_COMMON
$(error flow/handoff.mk must be included after flow/flow.mk)
endif

HANDOFF_BUILD ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow fast
HANDOFF_SCRIPT := flow/handoff.tcl
HANDOFF_LOGS := $(HANDOFF_BUILD)/logs
HANDOFF_SDC := $(HANDOFF_BUILD)/func_undriven.sdc
ROUTED_DB := $(FLOW_BUILD)/final.odb

export HANDOFF_BUILD HANDOFF_SDC

HANDOFF_VIEWS := $(HANDOFF_BUILD)/thp_codec.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/thp_codec_$(corner).lib $(HANDOFF_BUILD)/thp_codec_$(corner).spef) \
  $(HANDOFF_BUILD)/thp_codec.v $(HANDOFF_BUILD)/thp_codec.gds \
  $(HANDOFF_BUILD)/thp_codec_func.sdc $(HANDOFF_BUILD)/thp_codec_shift.sdc

handoff $(HANDOFF_BUILD)/%: TOOL_THREADS = $(HANDOFF_THREADS)

# $(call handoff_session,VIEW,OUTPUTS): one session of the layout tool, whose partial outputs are
# removed when it fails
handoff_session = mkdir -p $(HANDOFF_LOGS) && \
  if ! HANDOFF_VIEW=$(1) $(call layout,$(HANDOFF_SCRIPT),$(HANDOFF_LOGS)/$(1).log); then \
    tail -n 25 $(HANDOFF_LOGS)/$(1).log; rm -f $(2); echo "handoff: $(1) session failed"; exit 1; \
  fi

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@for view in $^; do [ -s $$view ] || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@$(call handoff_session,check)
	@grep -E '^(thp_codec|views)' $(HANDOFF_LOGS)/check.log

# The timing models are written without input drivers, because write_timing_model adds the
# driving cell's delay to every arc and the chip level would then see too much hold margin.
$(HANDOFF_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -q set_driving_cell $@; then rm -f $@; echo "handoff: set_driving_cell left in $@"; exit 1; fi

$(HANDOFF_BUILD)/thp_codec.lef: $(ROUTED_DB) $(HANDOFF_SCRIPT) $(FLOW_COMMON)
	@$(call handoff_session,lef,$@)

$(HANDOFF_BUILD)/thp_codec_%.lib $(HANDOFF_BUILD)/thp_codec_%.spef: $(ROUTED_DB) $(HANDOFF_SDC) $(HANDOFF_SCRIPT) $(FLOW_COMMON)
	@$(call handoff_session,$*,$(HANDOFF_BUILD)/thp_codec_$*.lib $(HANDOFF_BUILD)/thp_codec_$*.spef)
	@grep -h '^worst slack' $(HANDOFF_LOGS)/$*.log | sed 's/^/$* corner: /'

$(HANDOFF_BUILD)/thp_codec.v: $(FLOW_BUILD)/results/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BUILD)/thp_codec.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BUILD)/thp_codec_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BUILD)/thp_codec_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@
