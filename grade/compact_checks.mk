# Checks of release 3.0 on its views

ifndef COMPACT_BUILD
$(error grade/compact_checks.mk must be included after grade/compact.mk)
endif
ifndef G150_HANDOFF
$(error grade/compact_checks.mk must be included after grade/g150_checks.mk)
endif


.PHONY: compact-lef-check compact-lef-check-bad

# The chip takes 1.3's signal pins on the same edges and in the same order, the west and east ones
# at the same heights, in a narrower die with fewer supply straps. The abstract of 1.3 is made from
# its final database when it is missing. That of 3.0 comes only from the compact's hand-off, so a
# missing one fails here.
COMPACT_LEF_REFERENCE ?= $(call release_lef,1.3)
COMPACT_LEF ?= $(call release_lef,3.0)
COMPACT_LEF_OUT ?= $(COMPACT_HANDOFF)
COMPACT_LEF_CHECK = $(COMPACT_LEF_OUT)/lef_pins_1.3.txt
COMPACT_LEF_BAD = $(COMPACT_LEF_OUT)/lef_bad

define compact_lef_inputs
	@[ -f $(COMPACT_LEF_REFERENCE) ] || $(MAKE) --no-print-directory $(call lef_settings,1.3)
	@[ -f $(COMPACT_LEF) ] || { echo "no abstract of 3.0 at $(COMPACT_LEF): run the compact's hand-off first"; exit 1; }
	@mkdir -p $(COMPACT_LEF_OUT)
endef

compact-lef-check:
	$(compact_lef_inputs)
	@python3 scripts/lef_pins.py $(COMPACT_LEF_REFERENCE) $(COMPACT_LEF) --outline-change --report $(COMPACT_LEF_CHECK) \
	  > /dev/null 2>&1; status=$$?; \
	cat $(COMPACT_LEF_CHECK); [ $$status -eq 0 ] && grep -q '^lef pins: PASS' $(COMPACT_LEF_CHECK)

# $(call compact_lef_bad,CASE,PIN): a copy of the abstract with one pin moved must fail on that pin
define compact_lef_bad
	sed -f $(1) $(COMPACT_LEF) > $(COMPACT_LEF_BAD)/$(basename $(notdir $(1))).lef
	@if cmp -s $(COMPACT_LEF) $(COMPACT_LEF_BAD)/$(basename $(notdir $(1))).lef; then \
	  echo "compact-lef-check-bad: $(1) moved no pin"; exit 1; fi
	@if python3 scripts/lef_pins.py $(COMPACT_LEF_REFERENCE) $(COMPACT_LEF_BAD)/$(basename $(notdir $(1))).lef --outline-change \
	    --report $(COMPACT_LEF_BAD)/$(basename $(notdir $(1))).txt > /dev/null 2>&1; then \
	  cat $(COMPACT_LEF_BAD)/$(basename $(notdir $(1))).txt; echo "compact-lef-check-bad: $(1) passed"; exit 1; \
	fi
	@grep -E '^(FAIL|lef pins:)' $(COMPACT_LEF_BAD)/$(basename $(notdir $(1))).txt
	@grep -qF 'FAIL pin $(2): ' $(COMPACT_LEF_BAD)/$(basename $(notdir $(1))).txt \
	  || { echo "compact-lef-check-bad: $(1) failed, but not on $(2)"; exit 1; }
endef

# An east pin off its height, and a south pin out of order
compact-lef-check-bad:
	$(compact_lef_inputs)
	@mkdir -p $(COMPACT_LEF_BAD)
	$(call compact_lef_bad,tests/cases/compact_lef_pin_off_height.sed,rx_sym_i[0])
	$(call compact_lef_bad,tests/cases/compact_lef_pin_out_of_order.sed,sym_clk)
	@echo "compact-lef-check-bad: the check fails on each moved pin, as it must"

# Metal-only rehearsal on a scratch copy of the compact's final database, then the spare report of
# the result with the spares that the held reset and the rehearsal took
COMPACT_REHEARSAL := build/compact_rehearsal
.PHONY: compact-rehearsal
compact-rehearsal:
	$(MAKE) --no-print-directory metal-rehearsal METAL_BUILD=$(COMPACT_REHEARSAL) METAL_START=$(COMPACT_BUILD)/final.odb \
	  METAL_FROZEN_START=$(COMPACT_BUILD)/results/final.def METAL_SOURCES=$(COMPACT_SOURCES) \
	  TOOL_THREADS=$(COMPACT_CHECK_THREADS) SIGNOFF_CORES=$(COMPACT_CHECK_THREADS)
	@{ cat $(COMPACT_BUILD)/used_spares.txt; grep -v '^#' $(COMPACT_REHEARSAL)/used_spares.txt; } > $(COMPACT_REHEARSAL)/used_spares_all.txt
	$(MAKE) --no-print-directory spare-report SPARE_CHECKPOINT=$(COMPACT_REHEARSAL)/final.odb \
	  SPARE_USED=$(COMPACT_REHEARSAL)/used_spares_all.txt SPARE_BUILD=$(COMPACT_REHEARSAL)/spare_report SPARE_THREADS=$(COMPACT_CHECK_THREADS)
