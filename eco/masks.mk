# Masks that change between two releases, from a layer-by-layer XOR of their GDS: by default
# release 1.2 against release 1.3

MASK_FROM ?= $(SPARES_BUILD)/results/final.gds
MASK_TO ?= $(RX_LOST_BUILD)/results/final.gds
MASK_BUILD ?= build/mask_list
MASK_REPORT ?= $(MASK_BUILD)/mask_list.txt
MASK_THREADS ?= 4
MASK_TIME_LIMIT ?= 900
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
# --new-layout for a release laid out afresh, whose masks are all new
MASK_OPTIONS ?=
MASK_BAD_FROM = $(ECO_BUILD)/results/final.gds
MASK_BAD_TO = $(SPARES_BUILD)/results/final.gds
MASK_BAD := $(MASK_BUILD)/bad

.PHONY: mask-list mask-list-bad

# $(call mask_list,FROM,TO,REPORT): the list passes only with exit status 0 and its PASS line. A
# run that ends without a verdict gets a FAIL line of its own in the report.
define mask_list
	@mkdir -p $(dir $(3))
	@rm -f $(3)
	@timeout $(MASK_TIME_LIMIT) $(MASK_PYTHON) scripts/mask_diff.py $(1) $(2) --report $(3) \
	  --threads $(MASK_THREADS) $(MASK_OPTIONS) > $(basename $(3)).log 2>&1; status=$$?; \
	if ! grep -q '^mask list: \(PASS\|FAIL\)' $(3) 2>/dev/null; then \
	  tail -n 5 $(basename $(3)).log; \
	  echo "mask list: FAIL the comparison ended with status $$status and no verdict (log $(basename $(3)).log)" >> $(3); \
	fi; \
	cat $(3); \
	[ $$status -eq 0 ] && grep -q '^mask list: PASS' $(3)
endef

mask-list:
	$(call mask_list,$(MASK_FROM),$(MASK_TO),$(MASK_REPORT))

# Release 1.1 against 1.2, which added cells: this target passes only when the list fails on a
# base layer.
mask-list-bad:
	@mkdir -p $(MASK_BAD)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory mask-list MASK_FROM=$(MASK_BAD_FROM) \
	    MASK_TO=$(MASK_BAD_TO) MASK_REPORT=$(MASK_BAD)/mask_list.txt > $(MASK_BAD)/make.log 2>&1; then \
	  cat $(MASK_BAD)/mask_list.txt; echo "mask-list-bad: the list passed on $(MASK_BAD_FROM) against $(MASK_BAD_TO)"; exit 1; \
	fi
	@grep -E '^(FAIL|mask list:)' $(MASK_BAD)/mask_list.txt
	@grep -q '^FAIL base layer ' $(MASK_BAD)/mask_list.txt \
	  || { echo "mask-list-bad: the list failed, but on no base layer"; exit 1; }
	@echo "mask-list-bad: the list fails on base layers, as it must"
