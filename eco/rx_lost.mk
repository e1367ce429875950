# Release 1.3: the receive loss flag and the held symbol reset, metal-only changes on the routed
# database of release 1.2

ifndef FLOW_COMMON
$(error eco/rx_lost.mk must be included after flow/flow.mk)
endif

RX_LOST_BUILD := build/rx_lost
RX_LOST_PATCH := eco/rx_lost.patch
RESET_ASSERT_PATCH := eco/reset_assert.patch
RX_LOST_SOURCES := $(RX_LOST_BUILD)/src
RX_LOST_DESIGN := $(RX_LOST_SOURCES)/design.json
RX_LOST_CONFIG := signoff/thp_codec_rx_lost.toml
RX_LOST_SIGNOFF := $(SIGNOFF_OUT)/rx_lost
RX_LOST_REPORT := $(RX_LOST_BUILD)/reports/rx_lost.txt

# The loss flag's edit alone, on a copy of the 1.2 database; the held reset's edit follows on a
# copy of its result.
RX_LOST_FLAG_BUILD := build/rx_lost_flag
RX_LOST_USED_SPARES := $(RX_LOST_BUILD)/used_spares_1.3.txt

.PHONY: rx-lost rx-lost-sources rx-lost-flag-stages rx-lost-stages rx-lost-source-checks rx-lost-signoff

rx-lost: spares rx-lost-sources
	$(MAKE) --no-print-directory rx-lost-flag-stages FLOW_BUILD=$(RX_LOST_FLAG_BUILD)
	$(MAKE) --no-print-directory rx-lost-stages FLOW_BUILD=$(RX_LOST_BUILD)

rx-lost-sources: $(RX_LOST_DESIGN)

$(RX_LOST_DESIGN): $(ECO_PATCH) $(SPARES_PATCH) $(RX_LOST_PATCH) $(RESET_ASSERT_PATCH) design.json $(RTL_FILES) $(BENCH_FILES) eco/sources.py
	python3 eco/sources.py $(RX_LOST_SOURCES) $(ECO_PATCH) $(SPARES_PATCH) $(RX_LOST_PATCH) $(RESET_ASSERT_PATCH)

# Only with FLOW_BUILD set to the loss flag's folder: its metal-only stages on a copy of the 1.2
# database.
rx-lost-flag-stages:
	$(MAKE) --no-print-directory metal-stages METAL_SCRIPT=eco/rx_lost_edit.tcl METAL_SOURCES=$(RX_LOST_SOURCES) \
	  METAL_START=$(SPARES_BUILD)/final.odb METAL_FROZEN_START=$(SPARES_BUILD)/results/final.def

# Only with FLOW_BUILD set to a change's folder, RESET_ASSERT_START to the folder of the routed
# database it starts from and RESET_ASSERT_DESIGN to the sources with the held reset: synthesis of
# those sources for sign-off's equivalence, the metal-only stages, and the flow's own timing and
# floorplan check. Releases 1.3, 2.0 and 3.0 each take the held reset this way.
.PHONY: reset-assert-stages
reset-assert-stages:
	$(MAKE) --no-print-directory synth RTL_FILES="$(call eco_files,d["files"],$(RESET_ASSERT_DESIGN))"
	$(MAKE) --no-print-directory metal-stages METAL_SCRIPT=eco/reset_assert_edit.tcl METAL_SOURCES=$(dir $(RESET_ASSERT_DESIGN)) \
	  METAL_START=$(RESET_ASSERT_START)/final.odb METAL_FROZEN_START=$(RESET_ASSERT_START)/results/final.def
	$(MAKE) --no-print-directory flow-timing flow-check flow-record CHECKPOINT=final
	@grep -h -E '^(spare|cut):|nets rerouted|named cuts' $(FLOW_REPORTS)/metal_edit.txt

# Only with FLOW_BUILD set to the folder of 1.3: the held reset on a copy of the loss flag's
# database, and the report of both changes.
rx-lost-stages:
	$(MAKE) --no-print-directory reset-assert-stages RESET_ASSERT_START=$(RX_LOST_FLAG_BUILD) RESET_ASSERT_DESIGN=$(RX_LOST_DESIGN)
	@cat $(RX_LOST_FLAG_BUILD)/used_spares.txt > $(RX_LOST_USED_SPARES)
	@grep -v '^#' $(FLOW_BUILD)/used_spares.txt >> $(RX_LOST_USED_SPARES)
	@{ echo "loss flag, on the 1.2 database:"; cat $(RX_LOST_FLAG_BUILD)/reports/metal_edit.txt; \
	  grep -h '^final:' $(RX_LOST_FLAG_BUILD)/logs/final.log; \
	  echo "held symbol reset, on the loss flag's database:"; cat $(FLOW_REPORTS)/metal_edit.txt; \
	  grep -h '^final:' $(FLOW_LOGS)/final.log; grep -h '^gds:' $(FLOW_LOGS)/gds.log; \
	  cat $(FLOW_REPORTS)/metal_before.txt $(FLOW_REPORTS)/metal_check.txt; } > $(RX_LOST_REPORT)
	@echo "rx-lost: report in $(RX_LOST_REPORT)"

# The sign-off checks of the 1.3 sources in CI
RX_LOST_CI_CHECKS ?= design,bench,mutants,coverage
rx-lost-source-checks: rx-lost-sources
	signoff run $(RX_LOST_CONFIG) -j $(SIGNOFF_CORES) --only $(RX_LOST_CI_CHECKS) --out $(SIGNOFF_OUT)/rx_lost_ci

# Sign-off of 1.3 and our own checks on its layout
rx-lost-signoff: rx-lost
	signoff run $(RX_LOST_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(RX_LOST_SIGNOFF)
	$(MAKE) --no-print-directory scan-shift reset-xcheck SCAN_CHECKPOINT=$(RX_LOST_BUILD)/final.odb \
	  SCAN_BUILD=build/scansim_rx_lost SCAN_SYNTH_NETLIST=$(RX_LOST_BUILD)/results/synth.v
	$(MAKE) --no-print-directory clock-report CLOCK_CHECKPOINT=$(RX_LOST_BUILD)/final.odb \
	  CLOCK_SPEF_DIR=$(RX_LOST_SIGNOFF)/parasitics CLOCK_BUILD=build/clocks_rx_lost CLOCK_BRANCH=u_reg_file.u_rx_count_gate.u_cell
	$(MAKE) --no-print-directory route-margin FLOW_BUILD=$(RX_LOST_BUILD) MARGIN_STAGE=final
	$(MAKE) --no-print-directory spare-report SPARE_CHECKPOINT=$(RX_LOST_BUILD)/final.odb SPARE_USED=$(RX_LOST_USED_SPARES) \
	  SPARE_BUILD=build/spare_report_rx_lost
