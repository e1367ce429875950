# Tools of the flow and how each stage calls them

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOOL_THREADS ?= 8

# versions, part of every stage's hash
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; openroad -version 2>&1; klayout -v 2>&1)

# $(call synthesize,FILE_LIST,SDC,OUTPUT_FOLDER,LOG)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) > $(4) 2>&1

# $(call layout,SCRIPT,LOG): one stage of OpenROAD commands
layout = laypnr -threads $(TOOL_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call picture,SCRIPT,LOG): the layout tool draws no pictures
picture = QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call stream,SCRIPT,ARGUMENTS,LOG): the GDS merge
stream = klayout -zz -r $(1) $(2) > $(3) 2>&1

# Options of the layout tool's own, which the layout scripts take from the environment: the
# router's count of the violations in place, extraction for the timer, an antenna cure by
# metal bridges alone, since the router's default cure may add a repeater, which a metal-only
# change must not, and the command that gives nets a range of routing layers.
ROUTER_CHECK_OPTIONS := -check_only
EXTRACTION_OPTIONS := -for_timing
METAL_ROUTE_OPTIONS := -bridge_antennas
NET_LAYERS_COMMAND := set_net_routing -layers
export ROUTER_CHECK_OPTIONS EXTRACTION_OPTIONS METAL_ROUTE_OPTIONS NET_LAYERS_COMMAND
