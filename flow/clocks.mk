# Clock tree report of the routed design at the sign-off corners, in both modes

ifndef FLOW_COMMON
$(error flow/clocks.mk must be included after flow/flow.mk)
endif

CLOCK_CHECKPOINT ?= build/flow/final.odb
CLOCK_SPEF_DIR ?= build/signoff/full/parasitics
CLOCK_BUILD ?= build/clocks
CLOCK_THREADS ?= 4
CLOCK_TIME_LIMIT ?= 600
CLOCK_CASE ?=
# a clock gate whose branch gets its own row, and the clock slew limit of the specification
CLOCK_BRANCH ?=
CLOCK_SLEW_LIMIT ?= 0.15
CLOCK_BAD_CASE := tests/cases/clock_report_late_sram.tcl
CLOCK_PORT_BAD_CASE := tests/cases/clock_port_register_late.tcl
CLOCK_SLEW_BAD_CASE := tests/cases/clock_slew_loaded_leaf.tcl

# The port registers must arrive within 2% of the symbol period of their mean (0.150 ns at the
# 7.518 ns of the constraints' default, 0.133 ns at 6.666 ns).
ifndef CLOCK_PORT_SKEW_LIMIT
CLOCK_PORT_SKEW_LIMIT := $(shell awk 'BEGIN { printf "%.3f", 0.02 * $(or $(SYM_CLK_PERIOD),7.518) }')
endif

# The repair after the tree and after routing aims at 0.1 ns of hold slack on every path
# (hold_margin in flow/cts.tcl and flow/route.tcl). The SRAM inputs must keep that margin on the
# sign-off parasitics too, because they lost about 0.25 ns of slack from estimated to extracted
# wires once already.
CLOCK_HOLD_MARGIN ?= 0.1

.PHONY: clock-report clock-report-bad clock-report-port-bad clock-report-slew-bad

clock-report clock-report-bad clock-report-port-bad clock-report-slew-bad: TOOL_THREADS = $(CLOCK_THREADS)

# $(call clock_report,FOLDER,CASE): one session a corner and mode, each with its own verdict
# line. A session that ends without one fails. The rows of all four make the table.
define clock_report
	@mkdir -p $(1)
	@failed=0; rm -f $(1)/rows.txt; for corner in slow fast; do for mode in func shift; do \
	  log=$(1)/clocks_$${corner}_$$mode.log; \
	  CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_CHECKPOINT=$(CLOCK_CHECKPOINT) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	    CLOCK_HOLD_MARGIN=$(CLOCK_HOLD_MARGIN) CLOCK_CASE=$(2) FLOW_BUILD=$(1) \
	    CLOCK_BRANCH='$(CLOCK_BRANCH)' CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_PORT_SKEW_LIMIT=$(CLOCK_PORT_SKEW_LIMIT) \
	    timeout $(CLOCK_TIME_LIMIT) nice $(call layout,scripts/clock_report.tcl,$$log); status=$$?; \
	  grep -E '^(clock|ports|slew|sram|branch|PASS|FAIL) ' $$log >> $(1)/rows.txt; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS $$corner $$mode:" $$log; then failed=1; \
	    grep -q "^FAIL $$corner $$mode:" $$log || { tail -n 5 $$log; \
	      echo "FAIL $$corner $$mode: the session ended with status $$status and no verdict (log $$log)" | tee -a $(1)/rows.txt; }; \
	  fi; \
	done; done; \
	{ echo "Clock trees of $(CLOCK_CHECKPOINT) with the parasitics of $(CLOCK_SPEF_DIR)$(if $(2), and $(2))"; \
	  echo "Late rising clock arrivals with the derates. SRAM lead: mean arrival of the channel registers less A_CLK;"; \
	  echo "least lead: earliest launching register less A_CLK. Hold: worst slack at the SRAM inputs, margin $(CLOCK_HOLD_MARGIN) ns."; \
	  echo; \
	  echo "clock    corner mode  registers least (ns) greatest (ns) skew (ns)  earliest, latest register"; \
	  sed -n 's/^clock //p' $(1)/rows.txt; \
	  echo; \
	  echo "Port registers: those that the data ports reach through buffers and delay cells. Skew: the farthest from"; \
	  echo "their mean arrival, limit $(CLOCK_PORT_SKEW_LIMIT) ns."; \
	  echo "clock    corner mode  ports registers mean (ns) least (ns) greatest (ns) skew (ns)  farthest register"; \
	  sed -n 's/^ports //p' $(1)/rows.txt; \
	  echo; \
	  echo "Clock slew: worst at the clock pins of registers and SRAMs and at the inputs of tree cells (buffers,"; \
	  echo "inverters, clock gates). The register clock pins are held to $(CLOCK_SLEW_LIMIT) ns; pins and over count them."; \
	  echo "clock    corner mode   pins  over registers (ns) SRAMs (ns) tree cells (ns)  worst register pin"; \
	  sed -n 's/^slew //p' $(1)/rows.txt; \
	  echo; \
	  echo "SRAM                               corner mode  A_CLK (ns) launch capture lead (ns) least lead (ns)  hold (ns) inputs"; \
	  sed -n 's/^sram //p' $(1)/rows.txt; \
	  echo; \
	  $(if $(CLOCK_BRANCH),echo "branch                             corner mode  registers least (ns) greatest (ns) skew (ns) slew (ns) against $(CLOCK_SLEW_LIMIT)"; \
	  sed -n 's/^branch //p' $(1)/rows.txt; echo;) \
	  grep -E '^(PASS|FAIL) ' $(1)/rows.txt; \
	} > $(1)/clock_report.txt; \
	cat $(1)/clock_report.txt; [ $$failed -eq 0 ]
endef

clock-report:
	$(call clock_report,$(CLOCK_BUILD),$(CLOCK_CASE))

# Bad twins, each of which must fail in every run: bank 2's SRAM clock made late (hold at its
# inputs), one port register's clock made late (port-register skew) and a ctl_clk leaf loaded
# (clock slew).
clock-report-bad:
	$(call clock_report,$(CLOCK_BUILD)/bad,$(CLOCK_BAD_CASE))

clock-report-port-bad:
	$(call clock_report,$(CLOCK_BUILD)/port_bad,$(CLOCK_PORT_BAD_CASE))

clock-report-slew-bad:
	$(call clock_report,$(CLOCK_BUILD)/slew_bad,$(CLOCK_SLEW_BAD_CASE))
