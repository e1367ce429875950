# thp_codec: RTL checks, the physical flow and sign-off

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

CONFIG := signoff/thp_codec.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/handoff.mk
include flow/clocks.mk
include flow/glitch.mk
include flow/hold_gap.mk
-include tools/equiv.mk
include tools/sim.mk
include tools/activity.mk
include tools/scan.mk
include eco/eco.mk
include eco/spares.mk
include eco/metal.mk
include eco/rx_lost.mk
include eco/bench_period.mk
include eco/masks.mk
include flow/g150_trial.mk
include grade/g150.mk
include grade/g150_checks.mk
include grade/compact.mk
include grade/compact_checks.mk
include signoff/feeds.mk

.PHONY: ci ci-newest check-tools lock design bench ci-signoff early unit sim signoff signoff-1.0 release release-1.0 release-1.1 release-1.2 release-2.0 release-3.0 handoff

# Everything that runs on each landing: release 1.0, the sources of 1.3, those of the 150 MHz
# grade (2.0) and of the compact (3.0), the wrap test of RX_COUNT on the 1.1 sources, and the
# held symbol reset's run on the 1.3 sources and on the reset controller before it.
ci: ci-signoff ci-flow equiv early ci-newest rx-count-wrap reset-window reset-window-bad

# The source checks of 1.3, of the grade (its RTL identity with 1.3 and the bench at 6.666 ns) and
# of the compact (its RTL identity with 1.3) run side by side, so that CI stays within 20 minutes.
ci-newest:
	$(MAKE) --no-print-directory -j 2 rx-lost-source-checks g150-source-checks compact-source-checks

check-tools:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -d $(PDK_ROOT)/ihp-sg13g2 || { echo "missing PDK: $(PDK_ROOT)/ihp-sg13g2"; exit 1; }

# sign-off checks of the sources: lock, design description, testbench, mutants
CI_CHECKS ?= lock,design,bench,mutants,coverage
ci-signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci

# constraints and taps on the placed design
early: ci-flow
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# own simulations: every testbench run, and the precoder unit test
sim: bench-runs
unit: precoder-unit

# Full sign-off of the routed 1.0 design, then our own checks of the final netlist (a flush
# through every scan chain and the four-state reset check) and reports on the layout: the clock
# trees with sign-off's parasitics, and the global-route headroom after the tree. Then the 1.1
# ECO on that layout, its sign-off and the same checks, the 1.2 ECO on the 1.1 layout, its
# sign-off, the same checks and the spare report (eco/eco.mk), and the metal-only change of 1.3
# on the 1.2 layout with its sign-off and the same checks (eco/rx_lost.mk). Last, the 150 MHz
# grade (2.0), laid out afresh, its sign-off and the same checks (grade/g150.mk), and the compact
# (3.0) in its own outline, with its sign-off and the same checks (grade/compact.mk).
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: signoff-1.0
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory spares-signoff
	$(MAKE) --no-print-directory rx-lost-signoff
	$(MAKE) --no-print-directory g150-signoff
	$(MAKE) --no-print-directory compact-signoff

signoff-1.0: gds
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full
	$(MAKE) --no-print-directory scan-shift reset-xcheck SCAN_CHECKPOINT=$(FLOW_BUILD)/final.odb
	$(MAKE) --no-print-directory clock-report CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/full/parasitics
	$(MAKE) --no-print-directory route-margin MARGIN_STAGE=cts

# The release bars on the same build, once sign-off has passed: release 1.3, or an earlier one, the
# grade (release-2.0) or the compact (release-3.0)
release-3.0:
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/release_3.0

release-2.0:
	signoff run $(G150_CONFIG) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/release_2.0

release:
	signoff run $(RX_LOST_CONFIG) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/release

release-1.2:
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/release_1.2

release-1.1:
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/release_1.1

release-1.0:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/release_1.0

# Views for the chip of release 1.3 from its layout and sign-off run, into build/handoff/1.3;
# HANDOFF_RELEASE=1.2 or 1.1 gives those of that release into build/handoff/1.2 or 1.1, 1.0
# those of 1.0 into build/handoff, and 2.0 those of the grade into build/handoff/2.0 with its
# mask list against 1.3 and the check of its LEF pins, and 3.0 those of the compact into
# build/handoff/3.0 in the same way. For 1.3 the list of masks that change from 1.2 goes with them.
HANDOFF_RELEASE ?= 1.3
handoff:
ifeq ($(HANDOFF_RELEASE),1.0)
	$(MAKE) --no-print-directory handoff-views
else ifeq ($(HANDOFF_RELEASE),1.1)
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory handoff-views FLOW_BUILD=$(ECO_BUILD) HANDOFF_BUILD=build/handoff/1.1 SIGNOFF_RUN=$(ECO_SIGNOFF)
else ifeq ($(HANDOFF_RELEASE),1.2)
	$(MAKE) --no-print-directory spares
	$(MAKE) --no-print-directory handoff-views FLOW_BUILD=$(SPARES_BUILD) HANDOFF_BUILD=build/handoff/1.2 SIGNOFF_RUN=$(SPARES_SIGNOFF)
else ifeq ($(HANDOFF_RELEASE),2.0)
	$(MAKE) --no-print-directory g150-handoff
else ifeq ($(HANDOFF_RELEASE),3.0)
	$(MAKE) --no-print-directory compact-handoff
else
	$(MAKE) --no-print-directory rx-lost
	$(MAKE) --no-print-directory handoff-views FLOW_BUILD=$(RX_LOST_BUILD) HANDOFF_BUILD=build/handoff/1.3 SIGNOFF_RUN=$(RX_LOST_SIGNOFF)
	$(MAKE) --no-print-directory mask-list MASK_REPORT=build/handoff/1.3/mask_list.txt
endif
