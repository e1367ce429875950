# Equivalence of the placed, scan-stitched netlist with the RTL

ifeq ($(origin layout),undefined)
include tools/tools.mk
endif

FLOW_BUILD ?= build/flow
EQUIV_BUILD ?= build/equiv
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

EQUIV_TOP := thp_codec
EQUIV_JOB := tools/equiv.yaml
EQUIV_NETLIST := $(FLOW_BUILD)/results/place.v
EQUIV_REFERENCE := $(EQUIV_BUILD)/reference/ref.v
EQUIV_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_BAD_CASE := tests/cases/equiv_bad_gate.py

# The job holds eqcheck to budget_wall_s; this limit only catches a run that hangs.
EQUIV_TIMEOUT_S ?= 660

.PHONY: equiv equiv-bad

# placed netlist
$(FLOW_BUILD)/place.odb:
	@echo "equiv: $@ is missing, run the flow through placement first"; exit 1

$(EQUIV_NETLIST): $(FLOW_BUILD)/place.odb flow/write_netlist.tcl
	@mkdir -p $(EQUIV_BUILD)
	@FLOW_BUILD=$(FLOW_BUILD) $(call layout,flow/write_netlist.tcl,$(EQUIV_BUILD)/write_netlist.log) || \
	  { tail -n 20 $(EQUIV_BUILD)/write_netlist.log; echo "equiv: writing $@ failed"; exit 1; }

# reference, scan outputs removed
$(EQUIV_REFERENCE): $(RTL_FILES) design.json $(EQUIV_LIBS) tools/equiv.mk
	@mkdir -p $(@D)
	@gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $@.findings --threads $(TOOL_THREADS) -o $@.new $(RTL_FILES) > $(@D)/ref.log 2>&1 || \
	  { tail -n 20 $(@D)/ref.log; echo "equiv: reference failed"; exit 1; }
	@mv $@.new.boxes $@.boxes && mv $@.new $@

# $(call equiv_run,CASE,NETLIST,EXPECTED_EXIT): runs the job in EQUIV_BUILD/CASE, which is resolved
# to its real folder because eqcheck refuses a path through a symbolic link.
define equiv_run
	@set -eu; \
	newer=$$(for file in $(RTL_FILES); do if [ $$file -nt $(FLOW_BUILD)/place.odb ]; then echo $$file; fi; done); \
	if [ -n "$$newer" ]; then echo "equiv: note: newer than the placed checkpoint:" $$newer; fi; \
	base=$$(realpath -e $(EQUIV_BUILD)); \
	folder=$$base/$(1); \
	rm -rf $$folder; mkdir -p $$folder/inputs; \
	python3 tools/equiv_inputs.py --reference $(EQUIV_REFERENCE) $$folder/inputs/ref.v \
	  --netlist $(2) $$folder/inputs/place.v --drop-output scan_out; \
	cp $(EQUIV_REFERENCE).boxes $$folder/inputs/ref.v.boxes; \
	cp $(EQUIV_LIBS) $$folder/inputs/; \
	cp $(EQUIV_JOB) $$folder/job.yaml; \
	cd $$folder; \
	start=$$(date +%s); \
	status=0; \
	timeout --kill-after=30 $(EQUIV_TIMEOUT_S) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	echo "equiv: $(1): eqcheck exit $$status after $$(( $$(date +%s) - start )) s in $$folder"; \
	verdict=$$(grep -h 'Verdict:' eqcheck.out | tail -n 1 | sed 's/^\(\[[^]]*\] \)*//'); \
	if [ -n "$$verdict" ]; then echo "$$verdict"; else echo "equiv: $(1): no verdict"; tail -n 20 eqcheck.out; fi; \
	grep -h -E 'Found difference for|suspect:' eqcheck.out | head -n 3 | sed 's/^\(\[[^]]*\] \)*//'; \
	if [ $$status -ne $(3) ]; then echo "equiv: $(1) failed, eqcheck exit $(3) expected"; exit 1; fi
endef

# CI: only exit 0 (equivalent) passes
equiv: $(EQUIV_NETLIST) $(EQUIV_REFERENCE)
	$(call equiv_run,placed,$(EQUIV_NETLIST),0)

# One NAND turned into a NOR: only exit 1 (not equivalent) passes.
equiv-bad: $(EQUIV_NETLIST) $(EQUIV_REFERENCE)
	@python3 $(EQUIV_BAD_CASE) $(EQUIV_NETLIST) $(EQUIV_BUILD)/bad_gate.v
	$(call equiv_run,bad_gate,$(EQUIV_BUILD)/bad_gate.v,1)
