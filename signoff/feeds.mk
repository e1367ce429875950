# Supply feed points of each outline, one file of the sign-off configurations each

ifndef FLOW_COMMON
$(error signoff/feeds.mk must be included after flow/flow.mk)
endif

FEEDS_1.0 := signoff/thp_codec.feeds_1.0.toml
FEEDS_1.0_DEF := build/flow/results/final.def
FEEDS_COMPACT := signoff/thp_codec.feeds_compact.toml

# The compact's final DEF once it exists, else a DEF of its power stage. The TopMetal1 straps are
# made in that stage and no later stage moves them, so both give the same points.
FEEDS_COMPACT_BUILD := build/compact
FEEDS_COMPACT_FINAL := $(FEEDS_COMPACT_BUILD)/results/final.def
FEEDS_COMPACT_POWER := $(FEEDS_COMPACT_BUILD)/power.def
FEEDS_COMPACT_DEF = $(if $(wildcard $(FEEDS_COMPACT_FINAL)),$(FEEDS_COMPACT_FINAL),$(FEEDS_COMPACT_POWER))

.PHONY: feed-points

feed-points: $(if $(wildcard $(FEEDS_COMPACT_FINAL)),,$(FEEDS_COMPACT_POWER))
	python3 scripts/power_sources.py $(FEEDS_1.0_DEF) $(FEEDS_1.0)
	python3 scripts/power_sources.py $(FEEDS_COMPACT_DEF) $(FEEDS_COMPACT)

FEEDS_THREADS ?= 4
$(FEEDS_COMPACT_POWER): TOOL_THREADS = $(FEEDS_THREADS)
$(FEEDS_COMPACT_POWER): $(FEEDS_COMPACT_BUILD)/power.odb scripts/checkpoint_def.tcl
	@mkdir -p $(FEEDS_COMPACT_BUILD)/logs
	CHECKPOINT=$< DEF=$@ $(call layout,scripts/checkpoint_def.tcl,$(FEEDS_COMPACT_BUILD)/logs/power_def.log) \
	  || { tail -n 20 $(FEEDS_COMPACT_BUILD)/logs/power_def.log; rm -f $@; exit 1; }
