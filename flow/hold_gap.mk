# Hold by endpoint of a routed checkpoint on the flow's extraction against a given SPEF

ifndef FLOW_COMMON
$(error flow/hold_gap.mk must be included after flow/flow.mk)
endif

HOLD_GAP_CHECKPOINT ?= build/g150/final.odb
HOLD_GAP_SPEF_DIR ?= build/signoff/g150/parasitics
HOLD_GAP_BUILD ?= build/hold_gap
HOLD_GAP_MODES ?= func shift
HOLD_GAP_CORNERS ?= fast slow
HOLD_GAP_SLACK_LIMIT ?= 0.5
HOLD_GAP_THREADS ?= 4
HOLD_GAP_TIME_LIMIT ?= 600
# bad inputs: the given SPEF cut after this many nets, and the SPEF of another layout (release 1.0)
HOLD_GAP_BAD_NETS ?= 2000
HOLD_GAP_OTHER_SPEF_DIR ?= build/signoff/full/parasitics

.PHONY: hold-gap hold-gap-bad

hold-gap hold-gap-bad: TOOL_THREADS = $(HOLD_GAP_THREADS)

# $(call hold_gap_run,FOLDER,SPEF_DIR,MODE,CORNER[,SLACK_LIMIT]): one session, which must end with
# its summary
hold_gap_run = HOLD_GAP_CHECKPOINT=$(HOLD_GAP_CHECKPOINT) HOLD_GAP_SPEF_DIR=$(2) HOLD_GAP_MODE=$(3) \
  HOLD_GAP_CORNER=$(4) HOLD_GAP_SLACK_LIMIT=$(or $(5),$(HOLD_GAP_SLACK_LIMIT)) FLOW_BUILD=$(1) \
  timeout $(HOLD_GAP_TIME_LIMIT) $(call layout,scripts/hold_gap.tcl,$(1)/hold_gap_$(3)_$(4).log)

hold-gap:
	@mkdir -p $(HOLD_GAP_BUILD)
	@failed=0; rm -f $(HOLD_GAP_BUILD)/summary.txt; \
	for corner in $(HOLD_GAP_CORNERS); do for mode in $(HOLD_GAP_MODES); do \
	  log=$(HOLD_GAP_BUILD)/hold_gap_$${mode}_$$corner.log; \
	  $(call hold_gap_run,$(HOLD_GAP_BUILD),$(HOLD_GAP_SPEF_DIR),$${mode},$${corner}); status=$$?; \
	  grep "^hold gap $$mode $$corner:" $$log >> $(HOLD_GAP_BUILD)/summary.txt; \
	  if [ $$status -ne 0 ] || ! grep -q "^hold gap $$mode $$corner: endpoints compared" $$log; then \
	    failed=1; tail -n 5 $$log; echo "hold-gap: $$mode $$corner failed with status $$status (log $$log)"; \
	  fi; \
	done; done; \
	cat $(HOLD_GAP_BUILD)/summary.txt; exit $$failed

# $(call hold_gap_refused,NAME,SPEF_DIR,MESSAGE[,SLACK_LIMIT]): a session on a bad input that must
# stop with MESSAGE
define hold_gap_refused
	@mkdir -p $(HOLD_GAP_BAD)/$(1)
	@if $(call hold_gap_run,$(HOLD_GAP_BAD)/$(1),$(2),shift,fast,$(4)); then \
	  echo "hold-gap-bad: the comparison passed on the $(1) case"; exit 1; fi
	@grep -h '$(3)' $(HOLD_GAP_BAD)/$(1)/hold_gap_shift_fast.log || { tail -n 5 $(HOLD_GAP_BAD)/$(1)/hold_gap_shift_fast.log; \
	  echo "hold-gap-bad: the $(1) case failed for another reason"; exit 1; }
endef

# A SPEF cut short leaves most drivers without parasitics, and one of another layout names nets
# that the checkpoint lacks. A limit of -10 ns leaves no endpoint to compare on any layout. The
# session must stop on each.
HOLD_GAP_BAD := $(HOLD_GAP_BUILD)/bad
hold-gap-bad:
	@mkdir -p $(HOLD_GAP_BAD)/short
	@test -f $(HOLD_GAP_SPEF_DIR)/fast_1p32V_m40C.spef || { echo "hold-gap-bad: no SPEF in $(HOLD_GAP_SPEF_DIR)"; exit 1; }
	awk '/^\*D_NET/ { if (++nets > $(HOLD_GAP_BAD_NETS)) exit } { print }' $(HOLD_GAP_SPEF_DIR)/fast_1p32V_m40C.spef \
	  > $(HOLD_GAP_BAD)/short/fast_1p32V_m40C.spef
	$(call hold_gap_refused,short,$(HOLD_GAP_BAD)/short,without parasitics)
	$(call hold_gap_refused,other,$(HOLD_GAP_OTHER_SPEF_DIR),does not fit the checkpoint)
	$(call hold_gap_refused,limit,$(HOLD_GAP_SPEF_DIR),no endpoint has a hold slack under,-10)
	@echo "hold-gap-bad: the comparison fails on a SPEF cut short, on one of another layout and with no endpoint, as it must"

# Release 2.0 at its own period
.PHONY: hold-gap-g150
hold-gap-g150:
	$(MAKE) --no-print-directory hold-gap SYM_CLK_PERIOD=6.666 CROSSING_BOUND=6.666
