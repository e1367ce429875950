# Crosstalk glitch on the reset and clock nets, with sign-off's extraction at the fast corner

ifndef FLOW_COMMON
$(error flow/glitch.mk must be included after flow/flow.mk)
endif

GLITCH_CHECKPOINT ?= $(FLOW_BUILD)/final.odb
GLITCH_SPEF ?= build/signoff/full/parasitics/fast_1p32V_m40C.spef
GLITCH_BUILD ?= build/glitch
GLITCH_LIMIT ?= 0.20
GLITCH_THREADS ?= 4
GLITCH_TIME_LIMIT ?= 600
GLITCH_CASE := tests/cases/glitch_coupled_reset.py

.PHONY: glitch-check glitch-check-bad glitch-check-missing-bad glitch-g150

glitch-check glitch-check-bad glitch-check-missing-bad glitch-g150: TOOL_THREADS = $(GLITCH_THREADS)

# $(call glitch_check,CHECKPOINT,SPEF,FOLDER): the nets, drivers and edges from the layout tool, then
# the couplings from the SPEF and the peaks
glitch_check = mkdir -p $(3) && rm -f $(3)/glitch.txt $(3)/nets.tsv && \
  { GLITCH_CHECKPOINT=$(1) GLITCH_SPEF=$(2) GLITCH_DUMP=$(3)/nets.tsv FLOW_BUILD=$(3) \
    timeout $(GLITCH_TIME_LIMIT) $(call layout,scripts/glitch_check.tcl,$(3)/glitch.log) \
    || { tail -n 5 $(3)/glitch.log; echo "glitch: the layout tool failed, log $(3)/glitch.log"; echo "glitch: FAIL"; exit 1; }; } && \
  python3 scripts/glitch_peaks.py $(3)/nets.tsv $(3)/glitch.txt $(GLITCH_LIMIT)

glitch-check:
	@$(call glitch_check,$(GLITCH_CHECKPOINT),$(GLITCH_SPEF),$(GLITCH_BUILD))

glitch-g150:
	@$(call glitch_check,build/g150/final.odb,build/signoff/g150/parasitics/fast_1p32V_m40C.spef,build/glitch_g150)

# Bad cases: a SPEF copy in which the buffered reset net with the most coupling couples ten times as
# strongly must fail on that net, and so must one without that net's parasitics.
GLITCH_BAD := $(GLITCH_BUILD)/bad
glitch-check-bad:
	@mkdir -p $(GLITCH_BAD)
	python3 $(GLITCH_CASE) couple $(GLITCH_SPEF) $(GLITCH_BAD)/parasitics.spef > $(GLITCH_BAD)/net.txt
	@if ( $(call glitch_check,$(GLITCH_CHECKPOINT),$(GLITCH_BAD)/parasitics.spef,$(GLITCH_BAD)) ) > $(GLITCH_BAD)/run.txt 2>&1; then \
	  tail -n 3 $(GLITCH_BAD)/run.txt; echo "$@: the check passed"; exit 1; fi
	@net=$$(cat $(GLITCH_BAD)/net.txt); grep -E "^$$net .* MISS$$" $(GLITCH_BAD)/glitch.txt \
	  || { tail -n 3 $(GLITCH_BAD)/run.txt; echo "$@: the check failed, but not on $$net"; exit 1; }
	@tail -n 2 $(GLITCH_BAD)/run.txt
	@echo "$@: the check fails on $$(cat $(GLITCH_BAD)/net.txt), as it must"

GLITCH_MISSING_BAD := $(GLITCH_BUILD)/missing_bad
glitch-check-missing-bad:
	@mkdir -p $(GLITCH_MISSING_BAD)
	python3 $(GLITCH_CASE) drop $(GLITCH_SPEF) $(GLITCH_MISSING_BAD)/parasitics.spef > $(GLITCH_MISSING_BAD)/net.txt
	@if ( $(call glitch_check,$(GLITCH_CHECKPOINT),$(GLITCH_MISSING_BAD)/parasitics.spef,$(GLITCH_MISSING_BAD)) ) \
	  > $(GLITCH_MISSING_BAD)/run.txt 2>&1; then tail -n 3 $(GLITCH_MISSING_BAD)/run.txt; echo "$@: the check passed"; exit 1; fi
	@net=$$(cat $(GLITCH_MISSING_BAD)/net.txt); grep -E "^glitch: $$net .*no parasitics" $(GLITCH_MISSING_BAD)/glitch.txt \
	  || { tail -n 3 $(GLITCH_MISSING_BAD)/run.txt; echo "$@: the check failed, but not on $$net"; exit 1; }
	@tail -n 1 $(GLITCH_MISSING_BAD)/run.txt
	@echo "$@: the check fails without the parasitics of $$(cat $(GLITCH_MISSING_BAD)/net.txt), as it must"
