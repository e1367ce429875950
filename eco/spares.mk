# Spare islands of release 1.2: coverage, pins, clock leaves and route usage on the final database

ifndef FLOW_COMMON
$(error eco/spares.mk must be included after flow/flow.mk)
endif

SPARE_CHECKPOINT ?= build/spares/final.odb
SPARE_BUILD ?= build/spare_report
SPARE_THREADS ?= 4
SPARE_TIME_LIMIT ?= 600
SPARE_BAD_CASE := tests/cases/spare_south_removed.tcl
SPARE_BAD := $(SPARE_BUILD)/bad

.PHONY: spare-report spare-report-bad

spare-report spare-report-bad: TOOL_THREADS = $(SPARE_THREADS)

# $(call spare_report,CHECKPOINT,FOLDER): the report passes only with exit status 0 and its PASS
# line. A session that ends without a verdict gets a FAIL line of its own in the report.
define spare_report
	@mkdir -p $(2)
	@rm -f $(2)/spare_report.txt
	@SPARE_CHECKPOINT=$(1) SPARE_REPORT=$(2)/spare_report.txt FLOW_BUILD=$(2) \
	  timeout $(SPARE_TIME_LIMIT) $(call layout,scripts/spare_report.tcl,$(2)/spare_report.log); status=$$?; \
	if ! grep -q '^spare report: \(PASS\|FAIL\)' $(2)/spare_report.txt 2>/dev/null; then \
	  tail -n 5 $(2)/spare_report.log; \
	  echo "spare report: FAIL the session ended with status $$status and no verdict (log $(2)/spare_report.log)" >> $(2)/spare_report.txt; \
	fi; \
	cat $(2)/spare_report.txt; \
	[ $$status -eq 0 ] && grep -q '^spare report: PASS' $(2)/spare_report.txt
endef

spare-report:
	$(call spare_report,$(SPARE_CHECKPOINT),$(SPARE_BUILD))

# Bad twin: the islands of the south region removed from a copy, so its coverage must fail.
# This target passes only when the report fails with a FAIL line on the south region.
$(SPARE_BAD)/final.odb: $(SPARE_CHECKPOINT) $(SPARE_BAD_CASE)
	@mkdir -p $(SPARE_BAD)
	cp $< $@.part
	SPARE_DESIGN=$@.part timeout $(SPARE_TIME_LIMIT) $(call layout,$(SPARE_BAD_CASE),$(SPARE_BAD)/south_removed.log) \
	  || { rm -f $@.part; tail -n 20 $(SPARE_BAD)/south_removed.log; exit 1; }
	@grep -h '^spare case:' $(SPARE_BAD)/south_removed.log
	mv $@.part $@

spare-report-bad: $(SPARE_BAD)/final.odb
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory spare-report SPARE_CHECKPOINT=$< SPARE_BUILD=$(SPARE_BAD) > $(SPARE_BAD)/make.log 2>&1; then \
	  cat $(SPARE_BAD)/spare_report.txt; echo "spare-report-bad: the report passed on $<"; exit 1; \
	fi
	@grep -E '^(FAIL|spare report:)' $(SPARE_BAD)/spare_report.txt
	@grep -q '^FAIL coverage south: ' $(SPARE_BAD)/spare_report.txt \
	  || { echo "spare-report-bad: the report failed, but not on the south coverage"; exit 1; }
	@echo "spare-report-bad: the report fails on the south coverage, as it must"
