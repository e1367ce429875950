# Scan shift and reset simulations of the netlists, with the kit's cell models

PDK_ROOT ?= /opt/pdk
SCAN_BUILD ?= build/scansim
SCAN_CHECKPOINT ?= build/flow/place.odb
SCAN_SYNTH_NETLIST ?= build/flow/results/synth.v
SCAN_PLATFORM_DIR ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/ihp-sg13g2)
SCAN_SRAM_DIR ?= $(or $(SRAM_DIR),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram)
SCAN_TIME_LIMIT ?= 300

SCAN_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SCAN_SRAM_DIR)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SCAN_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_SIM = timeout $(SCAN_TIME_LIMIT) poppy sim --threads 2 --seed 1 -nospecify $(SCAN_CELL_MODELS)
SCAN_LAYOUT := timeout $(SCAN_TIME_LIMIT) laypnr -threads 4 -no_splash -exit

# The flow may rerun while we read its checkpoint, so we work on our own copy.
SCAN_STAGE := $(basename $(notdir $(SCAN_CHECKPOINT)))
SCAN_DESIGN := $(SCAN_BUILD)/$(SCAN_STAGE)$(suffix $(SCAN_CHECKPOINT))
SCAN_NETLIST := $(SCAN_BUILD)/$(SCAN_STAGE).v
SCAN_CHAINS := $(SCAN_BUILD)/$(SCAN_STAGE).chains.txt
SCAN_ORDER := $(SCAN_BUILD)/$(SCAN_STAGE).chain_order.txt
SCAN_SYNTH_COPY := $(SCAN_BUILD)/synth.v
SCAN_BAD := $(SCAN_BUILD)/bad

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad scan-netlist scan-chains-bad \
  scan-chains-unchained-bad

$(SCAN_DESIGN): $(SCAN_CHECKPOINT)
	@mkdir -p $(SCAN_BUILD)
	cp $< $@.part && mv $@.part $@

$(SCAN_SYNTH_COPY): $(SCAN_SYNTH_NETLIST)
	@mkdir -p $(SCAN_BUILD)
	cp $< $@.part && mv $@.part $@

$(SCAN_NETLIST): $(SCAN_DESIGN) scripts/export_netlist.tcl
	DESIGN=$< NETLIST=$@.part.v PLATFORM_DIR=$(SCAN_PLATFORM_DIR) SRAM_DIR=$(SCAN_SRAM_DIR) \
	  $(SCAN_LAYOUT) scripts/export_netlist.tcl > $(SCAN_BUILD)/export_$(SCAN_STAGE).log 2>&1 \
	  || { tail -n 20 $(SCAN_BUILD)/export_$(SCAN_STAGE).log; exit 1; }
	mv $@.part.v $@

# $(call scan_chains,DESIGN,CHAINS,ORDER,LOG): chain order from the database, which fails on a
# broken chain or a scan flop on no chain
define scan_chains
	@rm -f $(2) $(3)
	DESIGN=$(1) CHAINS=$(2).part CHAIN_ORDER=$(3).part PLATFORM_DIR=$(SCAN_PLATFORM_DIR) \
	  SRAM_DIR=$(SCAN_SRAM_DIR) $(SCAN_LAYOUT) scripts/scan_chains.tcl > $(4) 2>&1; \
	  status=$$?; grep -E '^(chain|scan|ERROR)' $(4); [ $$status -eq 0 ]
	mv $(3).part $(3) && mv $(2).part $(2)
endef

$(SCAN_CHAINS) $(SCAN_ORDER) &: $(SCAN_DESIGN) scripts/scan_chains.tcl scripts/spare_cells.tcl
	$(call scan_chains,$<,$(SCAN_CHAINS),$(SCAN_ORDER),$(SCAN_BUILD)/chains_$(SCAN_STAGE).log)

scan-netlist: $(SCAN_NETLIST) $(SCAN_CHAINS)

# $(call scan_runs,TESTBENCH,VERDICT,PLUSARGS,NETLIST...): one simulation a netlist. A run passes
# when the simulator exits 0 and the log ends with "VERDICT PASS"; any other end fails.
define scan_runs
	@failed=0; for netlist in $(4); do \
	  log=$(SCAN_BUILD)/$(1)_$$(basename $$netlist .v).log; start=$$(date +%s); \
	  $(SCAN_SIM) $$netlist tests/scan/$(1).sv --top $(1) $(3) > $$log 2>&1; status=$$?; \
	  last=$$(tail -n 1 $$log); seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && [ "$$last" = "$(2) PASS" ]; then echo "pass $(1) $$netlist ($$seconds s)"; \
	  else grep -v '^ ' $$log | tail -n 8; \
	    echo "FAIL $(1) $$netlist (exit $$status, '$$last', $$seconds s, log $$log)"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]
endef

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_runs,scan_shift_tb,SCAN SHIFT,+chains=$(SCAN_CHAINS),$(SCAN_NETLIST))

reset-xcheck: $(SCAN_SYNTH_COPY) $(SCAN_NETLIST)
	$(call scan_runs,reset_xcheck_tb,RESET XCHECK,,$(SCAN_SYNTH_COPY) $(SCAN_NETLIST))

# Bad twins: the same runs on broken netlists, so each must fail.
$(SCAN_BAD)/$(SCAN_STAGE)_cut.v: $(SCAN_NETLIST) $(SCAN_ORDER) tests/cases/scan_cut_link.tcl
	@mkdir -p $(SCAN_BAD)
	tclsh tests/cases/scan_cut_link.tcl $(SCAN_NETLIST) $(SCAN_ORDER) $@

$(SCAN_BAD)/%_noreset.v: $(SCAN_BUILD)/%.v tests/cases/reset_drop.tcl
	@mkdir -p $(SCAN_BAD)
	tclsh tests/cases/reset_drop.tcl $< $@

$(SCAN_BAD)/$(SCAN_STAGE)_break.odb: $(SCAN_DESIGN) tests/cases/scan_chain_break.tcl
	@mkdir -p $(SCAN_BAD)
	DESIGN=$< BAD_DESIGN=$@ $(SCAN_LAYOUT) tests/cases/scan_chain_break.tcl > $(SCAN_BAD)/break.log 2>&1 \
	  || { tail -n 20 $(SCAN_BAD)/break.log; exit 1; }

scan-chains-bad: $(SCAN_BAD)/$(SCAN_STAGE)_break.odb
	$(call scan_chains,$<,$(SCAN_BAD)/$(SCAN_STAGE)_break.chains.txt,$(SCAN_BAD)/$(SCAN_STAGE)_break.chain_order.txt,$(SCAN_BAD)/chains_break.log)

# One more scan flop on no chain, tied like a spare: SCAN_FLOP_CASE=plain names it plainly,
# spare_loaded names it as a spare but gives its Q a load. Both must fail.
SCAN_FLOP_CASE ?= plain
$(SCAN_BAD)/$(SCAN_STAGE)_unchained_%.odb: $(SCAN_DESIGN) tests/cases/unchained_scan_flop.tcl
	@mkdir -p $(SCAN_BAD)
	DESIGN=$< BAD_DESIGN=$@ FLOP_CASE=$* $(SCAN_LAYOUT) tests/cases/unchained_scan_flop.tcl > $(SCAN_BAD)/unchained_$*.log 2>&1 \
	  || { tail -n 20 $(SCAN_BAD)/unchained_$*.log; exit 1; }

scan-chains-unchained-bad: $(SCAN_BAD)/$(SCAN_STAGE)_unchained_$(SCAN_FLOP_CASE).odb
	$(call scan_chains,$<,$(SCAN_BAD)/$(SCAN_STAGE)_unchained.chains.txt,$(SCAN_BAD)/$(SCAN_STAGE)_unchained.chain_order.txt,$(SCAN_BAD)/chains_unchained_$(SCAN_FLOP_CASE).log)

scan-shift-bad: $(SCAN_BAD)/$(SCAN_STAGE)_cut.v $(SCAN_CHAINS)
	$(call scan_runs,scan_shift_tb,SCAN SHIFT,+chains=$(SCAN_CHAINS),$<)

reset-xcheck-bad: $(SCAN_BAD)/synth_noreset.v $(SCAN_BAD)/$(SCAN_STAGE)_noreset.v
	$(call scan_runs,reset_xcheck_tb,RESET XCHECK,,$^)
