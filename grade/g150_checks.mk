# Checks of release 2.0 on its layout

ifndef G150_BUILD
$(error grade/g150_checks.mk must be included after grade/g150.mk)
endif

G150_CHECK_THREADS ?= 4
G150_TIMING := SYM_CLK_PERIOD=$(G150_PERIOD) CROSSING_BOUND=$(G150_PERIOD)
G150_HANDOFF := build/handoff/2.0

.PHONY: g150-spare-report g150-rehearsal g150-handoff g150-lef-check g150-lef-check-bad g150-mask-list-bad

# Spare islands of the grade, five of which the held reset uses
g150-spare-report:
	$(MAKE) --no-print-directory spare-report SPARE_CHECKPOINT=$(G150_BUILD)/final.odb SPARE_USED=$(G150_BUILD)/used_spares.txt \
	  SPARE_BUILD=build/spare_report_g150 SPARE_THREADS=$(G150_CHECK_THREADS)

# Metal-only rehearsal on a scratch copy of the grade's final database, then the spare report of
# the result with the spares that the held reset and the rehearsal took. The rehearsal times its paths with the
# grade's constraints, so the period and crossing bound go with it.
G150_REHEARSAL := build/g150_rehearsal
g150-rehearsal:
	$(MAKE) --no-print-directory metal-rehearsal METAL_BUILD=$(G150_REHEARSAL) METAL_START=$(G150_BUILD)/final.odb \
	  METAL_FROZEN_START=$(G150_BUILD)/results/final.def METAL_SOURCES=$(G150_SOURCES) $(G150_TIMING) \
	  TOOL_THREADS=$(G150_CHECK_THREADS) SIGNOFF_CORES=$(G150_CHECK_THREADS)
	@{ cat $(G150_BUILD)/used_spares.txt; grep -v '^#' $(G150_REHEARSAL)/used_spares.txt; } > $(G150_REHEARSAL)/used_spares_all.txt
	$(MAKE) --no-print-directory spare-report SPARE_CHECKPOINT=$(G150_REHEARSAL)/final.odb \
	  SPARE_USED=$(G150_REHEARSAL)/used_spares_all.txt SPARE_BUILD=$(G150_REHEARSAL)/spare_report SPARE_THREADS=$(G150_CHECK_THREADS)

# Views of the grade for the chip, from its layout and sign-off run. Every mask of 2.0 is new, so
# the mask list against 1.3 takes the new-layout form, and the abstract must keep 1.3's pins.
g150-handoff: g150
	$(MAKE) --no-print-directory handoff-views FLOW_BUILD=$(G150_BUILD) HANDOFF_BUILD=$(G150_HANDOFF) \
	  SIGNOFF_RUN=$(G150_SIGNOFF) $(G150_TIMING) HANDOFF_THREADS=$(G150_CHECK_THREADS)
	$(MAKE) --no-print-directory mask-list MASK_FROM=$(RX_LOST_BUILD)/results/final.gds MASK_TO=$(G150_BUILD)/results/final.gds \
	  MASK_OPTIONS=--new-layout MASK_REPORT=$(G150_HANDOFF)/mask_list.txt MASK_THREADS=$(G150_CHECK_THREADS)
	$(MAKE) --no-print-directory g150-lef-check

# A metal-only change keeps every base layer, so the new-layout list must fail on 1.2 against 1.3.
G150_MASK_BAD := $(G150_HANDOFF)/mask_bad
g150-mask-list-bad:
	@mkdir -p $(G150_MASK_BAD)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory mask-list MASK_OPTIONS=--new-layout \
	    MASK_FROM=$(SPARES_BUILD)/results/final.gds MASK_TO=$(RX_LOST_BUILD)/results/final.gds \
	    MASK_REPORT=$(G150_MASK_BAD)/mask_list.txt MASK_THREADS=$(G150_CHECK_THREADS) > $(G150_MASK_BAD)/make.log 2>&1; then \
	  cat $(G150_MASK_BAD)/mask_list.txt; echo "g150-mask-list-bad: the new-layout list passed on a metal-only change"; exit 1; \
	fi
	@grep -E '^(FAIL|mask list:)' $(G150_MASK_BAD)/mask_list.txt
	@grep -q '^FAIL no base layer differs' $(G150_MASK_BAD)/mask_list.txt \
	  || { echo "g150-mask-list-bad: the list failed, but not for want of a changed base layer"; exit 1; }
	@echo "g150-mask-list-bad: the new-layout list fails on a metal-only change, as it must"

# Pins of two releases' abstracts: 1.3 against 2.0 unless LEF_FROM and LEF_TO name others. A
# missing abstract is made in that release's views folder from its final database, and one that
# exists is taken as it stands, so that no other view of a released set is remade.
LEF_FROM ?= 1.3
LEF_TO ?= 2.0
LEF_LAYOUT_1.1 := $(ECO_BUILD)
LEF_LAYOUT_1.2 := $(SPARES_BUILD)
LEF_LAYOUT_1.3 := $(RX_LOST_BUILD)
LEF_LAYOUT_2.0 := $(G150_BUILD)
LEF_CHECK := build/handoff/$(LEF_TO)/lef_pins_$(LEF_FROM).txt
LEF_BAD := build/handoff/$(LEF_TO)/lef_bad
LEF_BAD_CASE := tests/cases/lef_pin_moved.sed

release_lef = build/handoff/$(1)/thp_codec.lef
lef_settings = $(if $(LEF_LAYOUT_$(1)),$(call release_lef,$(1)) FLOW_BUILD=$(LEF_LAYOUT_$(1)) HANDOFF_BUILD=build/handoff/$(1) \
  HANDOFF_THREADS=$(G150_CHECK_THREADS),$(error no layout is known for release $(1)))

g150-lef-check:
	@[ -f $(call release_lef,$(LEF_FROM)) ] || $(MAKE) --no-print-directory $(call lef_settings,$(LEF_FROM))
	@[ -f $(call release_lef,$(LEF_TO)) ] || $(MAKE) --no-print-directory $(call lef_settings,$(LEF_TO))
	@python3 scripts/lef_pins.py $(call release_lef,$(LEF_FROM)) $(call release_lef,$(LEF_TO)) --report $(LEF_CHECK) \
	  > /dev/null 2>&1; status=$$?; \
	cat $(LEF_CHECK); [ $$status -eq 0 ] && grep -q '^lef pins: PASS' $(LEF_CHECK)

# A copy of the later abstract with sym_clk moved along the edge must fail on that pin.
g150-lef-check-bad:
	@[ -f $(call release_lef,$(LEF_FROM)) ] || $(MAKE) --no-print-directory $(call lef_settings,$(LEF_FROM))
	@[ -f $(call release_lef,$(LEF_TO)) ] || $(MAKE) --no-print-directory $(call lef_settings,$(LEF_TO))
	@mkdir -p $(LEF_BAD)
	sed -f $(LEF_BAD_CASE) $(call release_lef,$(LEF_TO)) > $(LEF_BAD)/thp_codec.lef
	@if cmp -s $(call release_lef,$(LEF_TO)) $(LEF_BAD)/thp_codec.lef; then echo "g150-lef-check-bad: the case moved no pin"; exit 1; fi
	@if python3 scripts/lef_pins.py $(call release_lef,$(LEF_FROM)) $(LEF_BAD)/thp_codec.lef --report $(LEF_BAD)/lef_pins.txt \
	    > /dev/null 2>&1; then \
	  cat $(LEF_BAD)/lef_pins.txt; echo "g150-lef-check-bad: the moved pin passed"; exit 1; \
	fi
	@grep -E '^(FAIL|lef pins:)' $(LEF_BAD)/lef_pins.txt
	@grep -q '^FAIL pin sym_clk: ' $(LEF_BAD)/lef_pins.txt \
	  || { echo "g150-lef-check-bad: the check failed, but not on sym_clk"; exit 1; }
	@echo "g150-lef-check-bad: the check fails on the moved pin, as it must"
