# Simulator runs of our own: every testbench run and the precoder unit test

REQUIRED_TOOLS := gatesyn laypnr poppy eqcheck openroad signoff verilator klayout
SIM_BUILD ?= build/sim
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_FLAGS := -DFUNCTIONAL --threads 2 --seed 1

.PHONY: bench-runs precoder-unit

# One simulator run per plusargs entry of the design description; a run passes when its last
# line is BENCH PASS.
bench-runs:
	@mkdir -p $(SIM_BUILD)
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); log=$(SIM_BUILD)/$$(echo $$run | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  poppy sim $(SIM_FLAGS) $(SIM_RTL) tests/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(BENCH_FILES) \
	    --top thp_codec_tb $$args +period_ns=7.518 > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass $$run"; \
	  else echo "FAIL $$run (exit $$status, log $$log)"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

precoder-unit:
	@mkdir -p $(SIM_BUILD)
	poppy sim $(SIM_FLAGS) rtl/thp_pkg.sv rtl/thp_clock_gate.sv rtl/thp_tap_bank.sv rtl/thp_precoder.sv \
	  tests/models/sg13g2_slgcp_1.v tb/thp_model_pkg.sv tests/unit/thp_precoder_unit_tb.sv \
	  --top thp_precoder_unit_tb > $(SIM_BUILD)/precoder_unit.log 2>&1 || { tail -n 20 $(SIM_BUILD)/precoder_unit.log; exit 1; }
	@tail -n 1 $(SIM_BUILD)/precoder_unit.log | grep -q '^thp_precoder_unit_tb PASS' || { tail -n 20 $(SIM_BUILD)/precoder_unit.log; exit 1; }
	@echo "pass precoder unit test"

# Release 1.1: the wrap of RX_COUNT from 2^32-1 to 0, which no bench run can reach. Its own
# testbench preloads the counter by a force, so it runs on the patched RTL (eco/eco.mk) only.
# rx-count-wrap-bad runs it on a copy whose count never sets bit 31, and must fail.
WRAP_BENCH := tb/thp_model_pkg.sv tb/thp_rx_count_wrap_tb.sv

# $(call wrap_run,SOURCES,LOG)
define wrap_run
	@mkdir -p $(SIM_BUILD)
	@poppy sim $(SIM_FLAGS) $(addprefix $(1)/,$(SIM_RTL)) tests/models/sg13g2_slgcp_1.v $(SRAM_MODELS) \
	  $(addprefix $(1)/,$(WRAP_BENCH)) --top thp_rx_count_wrap_tb +period_ns=7.518 > $(2) 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ]; then echo "pass rx_count wrap ($(1))"; \
	else tail -n 5 $(2); echo "FAIL rx_count wrap ($(1), exit $$status, log $(2))"; exit 1; fi
endef

.PHONY: rx-count-wrap rx-count-wrap-bad

rx-count-wrap: eco-sources
	$(call wrap_run,$(ECO_SOURCES),$(SIM_BUILD)/rx_count_wrap.log)

rx-count-wrap-bad: eco-sources
	python3 eco/sources.py $(SIM_BUILD)/wrap_bad $(ECO_PATCH) tests/cases/rx_count_bit31_stuck.patch
	$(call wrap_run,$(SIM_BUILD)/wrap_bad,$(SIM_BUILD)/rx_count_wrap_bad.log)

# The held symbol reset: the reset_window run of the 1.3 bench on the 1.3 sources, and on a copy
# whose reset controller is the one before the change, which must fail.
RESET_WINDOW_ARGS := +test=reset_window +seed=14 +period_ns=7.518
RESET_WINDOW_BAD := $(SIM_BUILD)/reset_window_bad
RESET_WINDOW_MODELS := $(addprefix -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)

# $(call reset_window_run,DESIGN,LOG): the run, its exit status, its log
define reset_window_run
	@mkdir -p $(SIM_BUILD)
	@poppy sim $(SIM_FLAGS) $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(1)) \
	  tests/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(RESET_WINDOW_MODELS) \
	  $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["bench"]["files"]))' $(1)) \
	  --top thp_codec_tb $(RESET_WINDOW_ARGS) > $(2) 2>&1; echo $$? > $(2).status
endef

.PHONY: reset-window reset-window-bad

reset-window: rx-lost-sources
	$(call reset_window_run,$(RX_LOST_DESIGN),$(SIM_BUILD)/reset_window.log)
	@if [ "$$(cat $(SIM_BUILD)/reset_window.log.status)" = 0 ] && [ "$$(tail -n 1 $(SIM_BUILD)/reset_window.log)" = "BENCH PASS" ]; then \
	  grep -h 'symbol resets after' $(SIM_BUILD)/reset_window.log; echo "pass reset_window (1.3 sources)"; \
	else tail -n 5 $(SIM_BUILD)/reset_window.log; echo "FAIL reset_window (1.3 sources, log $(SIM_BUILD)/reset_window.log)"; exit 1; fi

reset-window-bad:
	python3 eco/sources.py $(RESET_WINDOW_BAD) $(ECO_PATCH) $(SPARES_PATCH) $(RX_LOST_PATCH) $(RESET_ASSERT_PATCH) \
	  tests/cases/reset_assert_undone.patch
	$(call reset_window_run,$(RESET_WINDOW_BAD)/design.json,$(SIM_BUILD)/reset_window_bad.log)
	@if [ "$$(tail -n 1 $(SIM_BUILD)/reset_window_bad.log)" = "BENCH PASS" ]; then \
	  echo "reset-window-bad: the run passed on the reset controller before the change"; exit 1; fi
	@grep -q 'symbol reset broken' $(SIM_BUILD)/reset_window_bad.log \
	  || { tail -n 5 $(SIM_BUILD)/reset_window_bad.log; echo "reset-window-bad: the run failed, but not on a broken reset"; exit 1; }
	@grep -h -m 1 'ERROR\|error' $(SIM_BUILD)/reset_window_bad.log | cut -c1-200
	@echo "reset-window-bad: the run fails on the reset controller before the change, as it must"
