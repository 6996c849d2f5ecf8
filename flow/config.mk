# ==============================================================================
# config.mk : synthesis settings of the sack block
# ==============================================================================

include $(dir $(DESIGN_CONFIG))sources.mk

export DESIGN_NAME      = sack
export DESIGN_NICKNAME  = sack
export PLATFORM         = asap7

export VERILOG_FILES    = $(SACK_SOURCES)
ifneq ($(SACK_DEFINES),)
export VERILOG_DEFINES  = $(SACK_DEFINES)
endif
export SDC_FILE         = $(SACK_ROOT)/constraints/sack_func.sdc

# Yosys reads the sources from the project root, and the netlist leaves out
# Yosys's own install paths, so that no name or view holds a machine path.
export YOSYS_EXE        = $(SACK_ROOT)/flow/scripts/yosys.sh
export SYNTH_SCRIPT     = $(SACK_ROOT)/flow/scripts/synth.tcl
# The SDC takes the core period from a variable, which the platform's own
# extraction of the period cannot read.
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD_PS)

# ------------------------------------------------------------------------------
# Register file
# ------------------------------------------------------------------------------
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
# The stock adder map and an RVT-first library miss the period at this size.
# LVT comes first, so it gives the flops and clock buffers; SLVT is used where
# the delay script needs it and stays well below a third of the cells.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export SYNTH_HIERARCHICAL = 0
