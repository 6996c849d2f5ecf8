# ==============================================================================
# sources.mk : RTL file list of the sack block
# ==============================================================================

SACK_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# A derivative part names its own design file and flow settings in
# flow/$(SACK_PART).mk, which both the flow and ORFS read.
ifneq ($(SACK_PART),)
SACK_PART_FILE   := $(SACK_ROOT)/flow/$(SACK_PART).mk
include $(SACK_PART_FILE)
endif
SACK_DESIGN_JSON ?= $(SACK_ROOT)/design.json

ifneq ($(wildcard $(SACK_DESIGN_JSON)),)
SACK_RTL := $(addprefix $(SACK_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SACK_DESIGN_JSON)))
else
SACK_RTL := $(sort $(wildcard $(SACK_ROOT)/rtl/*.sv))
endif

# The register file is a black box from its Liberty, so its model stays out.
SACK_SOURCES ?= $(if $(SACK_RTL),$(shell grep -L -E '^[[:space:]]*module[[:space:]]+fakeregfile_128x64\b' $(SACK_RTL)))

# Verilog defines of a derivative's design file, such as its bank count
ifneq ($(SACK_PART),)
SACK_DEFINES := $(if $(wildcard $(SACK_DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(f"-D{name}={value}" for name, value in json.load(open(sys.argv[1])).get("defines", {}).items()))' $(SACK_DESIGN_JSON)))
endif
