# Views of the routed block for the chip level

ifndef FLOW_COMMON
$(error flow/handoff.mk must be included after flow/flow.mk)
endif

HANDOFF_BUILD ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_SCRIPT := flow/handoff.tcl
HANDOFF_WORK := $(HANDOFF_BUILD)/work
HANDOFF_LOGS := $(HANDOFF_BUILD)/logs
ROUTED_DB := $(FLOW_BUILD)/final.odb

# sign-off run whose port timing the views must reproduce
SIGNOFF_RUN ?= build/signoff/full
# bad inputs for the checks: a Tcl file that the view check sources before timing, an SDC
VIEWS_CASE ?=
VIEWS_SDC_CASE ?=
TIMER ?= sta

# Sign-off extracts once with the kit's nominal rules and scales the capacitance for the corners:
# up 12% for the slow corner (maximum RC) and down 12% for the fast one (minimum RC), resistance
# unchanged. The SPEF of each corner is the nominal one with that factor in its C_UNIT, exactly as
# sign-off writes its own.
HANDOFF_CAPACITANCE_slow := 1.12
HANDOFF_CAPACITANCE_fast := 0.88

export HANDOFF_BUILD

HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/thp_codec_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF_BUILD)/thp_codec.lef $(HANDOFF_LIBERTY) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/thp_codec_$(corner).spef) \
  $(HANDOFF_BUILD)/thp_codec.v $(HANDOFF_BUILD)/thp_codec.gds \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/thp_codec_$(mode).sdc)

handoff-views handoff-check handoff-sdc-check $(HANDOFF_BUILD)/%: TOOL_THREADS = $(HANDOFF_THREADS)

# $(call handoff_session,VIEW,OUTPUTS[,SCRIPT,VARIABLES]): one session of the layout tool, whose
# partial outputs are removed when it fails
handoff_session = mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK) && \
  if ! HANDOFF_VIEW=$(1) $(4) nice $(call layout,$(or $(3),$(HANDOFF_SCRIPT)),$(HANDOFF_LOGS)/$(1).log); then \
    tail -n 25 $(HANDOFF_LOGS)/$(1).log; rm -f $(2); echo "handoff: $(1) session failed"; exit 1; \
  fi

# $(call handoff_timer,SCRIPT,LOG): the open timer, which reads the views as the chip will
handoff_timer = nice $(TIMER) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(1) > $(2) 2>&1

.PHONY: handoff-views handoff-check handoff-sdc-check

handoff-views: $(HANDOFF_VIEWS)
	@for view in $^; do [ -s $$view ] || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@$(call handoff_session,check)
	@grep -E '^(thp_codec|views)' $(HANDOFF_LOGS)/check.log
	@$(MAKE) --no-print-directory handoff-sdc-check handoff-check

# abstract, with the antenna values of the port cells
$(HANDOFF_WORK)/thp_codec_bare.lef: $(ROUTED_DB) $(HANDOFF_SCRIPT) $(FLOW_COMMON)
	@$(call handoff_session,lef,$@)

$(HANDOFF_BUILD)/thp_codec.lef: $(HANDOFF_WORK)/thp_codec_bare.lef $(ROUTED_DB) scripts/pin_antenna.tcl
	@$(call handoff_session,antenna,$@,scripts/pin_antenna.tcl,BARE_LEF=$< PIN_LEF=$@)
	@grep -E '^(antenna|diode)' $(HANDOFF_LOGS)/antenna.log

# parasitics
$(HANDOFF_WORK)/thp_codec_nominal.spef: $(ROUTED_DB) $(HANDOFF_SCRIPT) $(FLOW_COMMON)
	@$(call handoff_session,spef,$@)

$(HANDOFF_BUILD)/thp_codec_%.spef: $(HANDOFF_WORK)/thp_codec_nominal.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_CAPACITANCE_$*) PF/' $< > $@.part
	@grep -qx '\*C_UNIT $(HANDOFF_CAPACITANCE_$*) PF' $@.part || { echo "handoff: no C_UNIT line to scale in $<"; rm -f $@.part; exit 1; }
	@mv $@.part $@

# Constraints of each mode with the helper's values written out. The timing models are written
# without input drivers, because write_timing_model adds the driving cell's delay to every arc
# and the chip level would then see too much hold margin.
$(HANDOFF_BUILD)/thp_codec_%.sdc: constraints/%.sdc $(ROUTED_DB) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/thp_codec_$(corner).spef) scripts/resolve_sdc.tcl $(FLOW_COMMON)
	@$(call handoff_session,sdc_$*,$@,scripts/resolve_sdc.tcl,HANDOFF_MODE=$* RESOLVED_SDC=$@)
	@tail -n 1 $(HANDOFF_LOGS)/sdc_$*.log

$(HANDOFF_WORK)/%_undriven.sdc: $(HANDOFF_BUILD)/thp_codec_%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -q set_driving_cell $@; then rm -f $@; echo "handoff: set_driving_cell left in $@"; exit 1; fi

# Liberty, one session for each mode and corner
define handoff_liberty
$(HANDOFF_BUILD)/thp_codec_$(1)_$(2).lib: $(ROUTED_DB) $(HANDOFF_BUILD)/thp_codec_$(2).spef $(HANDOFF_WORK)/$(1)_undriven.sdc $(HANDOFF_SCRIPT) $(FLOW_COMMON)
	@$$(call handoff_session,$(1)_$(2),$$@)
	@grep -h '^worst slack' $(HANDOFF_LOGS)/$(1)_$(2).log | sed 's/^/$(1) $(2): /'
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(mode),$(corner)))))

$(HANDOFF_BUILD)/thp_codec.v: $(FLOW_BUILD)/results/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BUILD)/thp_codec.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Each mode's SDC must read in the open timer on the netlist and the slow SPEF with no warning,
# and hold what sign-off's own reading of the constraints held.
handoff-sdc-check: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/thp_codec_$(mode).sdc) $(HANDOFF_BUILD)/thp_codec.v $(HANDOFF_BUILD)/thp_codec_slow.spef
	@mkdir -p $(HANDOFF_LOGS)
	@for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_LOGS)/sdc_check_$$mode.log; \
	  if HANDOFF_MODE=$$mode CHECKED_SDC=$(or $(VIEWS_SDC_CASE),$(HANDOFF_BUILD)/thp_codec_$$mode.sdc) SIGNOFF_RUN=$(SIGNOFF_RUN) \
	    $(call handoff_timer,scripts/check_sdc.tcl,$$log) \
	    && grep -q '^sdc check passed' $$log; then \
	    grep -E '^(sdc|reference)' $$log; \
	  else tail -n 30 $$log; echo "handoff: SDC check of $$mode failed"; exit 1; fi; \
	done

# The block as its Liberty view inside a wrapper, against sign-off's port timing of the layout
handoff-check: $(HANDOFF_LIBERTY) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/thp_codec_$(mode).sdc)
	@mkdir -p $(HANDOFF_LOGS)
	@failed=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/views_check_$${mode}_$$corner.log; \
	  if HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner SIGNOFF_RUN=$(SIGNOFF_RUN) VIEWS_CASE=$(VIEWS_CASE) \
	    $(call handoff_timer,scripts/check_views.tcl,$$log) \
	    && grep -q '^views check passed' $$log; then \
	    grep -E '^(group|views)' $$log; \
	  else grep -E '^(group|views)|rror' $$log || tail -n 20 $$log; echo "handoff: view check of $$mode $$corner failed"; failed=1; fi; \
	done; done; exit $$failed
