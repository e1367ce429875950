# Simulator run of the workload whose activity the power estimate reads, for example
# make power-activity POWER_SOURCES=build/g150_trial/src POWER_PERIOD=6.666

ifndef SRAM_MODELS
$(error tools/activity.mk must be included after tools/sim.mk)
endif

POWER_SOURCES ?= build/rx_lost/src
POWER_PERIOD ?= 7.518
POWER_BUILD ?= build/power_estimate
POWER_ACTIVITY = $(POWER_BUILD)/$(notdir $(patsubst %/src,%,$(POWER_SOURCES)))_$(POWER_PERIOD).saif

# The revision ties of release 1.2 on are kit cells in the RTL, so the kit's models come in as a
# library, from which only the cells that the sources name are taken.
# The activity takes in unpacked arrays as well (+vcd_arrays), which hold the precoder's partial
# sums and the LMS history, about 380 registers.
POWER_CELL_MODELS := $(addprefix -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)

.PHONY: power-activity

power-activity: $(POWER_ACTIVITY)

# The whole run counts, as in sign-off's power figure: the testbench marks no window of its own
# around the 4,000 words of traffic. A run that does not end in BENCH PASS leaves no activity.
# The design description of the sources is read but is no prerequisite, because the release
# makes have rules for it, and an estimate must not write into another build.
$(POWER_ACTIVITY): $(wildcard $(POWER_SOURCES)/rtl/*.sv $(POWER_SOURCES)/tb/*.sv) tests/models/sg13g2_slgcp_1.v tools/activity.mk
	@test -f $(POWER_SOURCES)/design.json || { echo "power-activity: $(POWER_SOURCES)/design.json is missing"; exit 1; }
	@mkdir -p $(dir $@)
	@log=$(basename $@).log; \
	poppy sim $(SIM_FLAGS) \
	  $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(POWER_SOURCES)/design.json) \
	  tests/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(POWER_CELL_MODELS) --top thp_codec_tb +test=workload \
	  +period_ns=$(POWER_PERIOD) --activity $@.partial --activity-scope thp_codec_tb.dut +vcd_arrays > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && [ -s $@.partial ]; then \
	  mv $@.partial $@; echo "activity of the workload at $(POWER_PERIOD) ns: $@"; \
	else \
	  rm -f $@.partial; tail -n 5 $$log; echo "power-activity: the workload run failed (exit $$status, log $$log)"; exit 1; \
	fi
