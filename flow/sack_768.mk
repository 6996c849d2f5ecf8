# ==============================================================================
# sack_768.mk : flow settings of the 768-segment part
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and build folder
# ------------------------------------------------------------------------------
export SACK_DESIGN_JSON := $(SACK_ROOT)/design_768.json
FLOW_OUT                := $(SACK_ROOT)/build/768/flow
SIGNOFF_TOML            := signoff/sack_768.toml

# The part is sold at 850 MHz only, so its layout is closed at that period.
CLK_PERIOD_PS           := 1176

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Twelve banks stand in four columns of three. A column of all five context
# memories is taller than the core, so context 0, which the RD stage reads for
# the window logic and the slices, stands on top of bank column a with its pins
# in the first channel. Contexts 1 to 4, which the RB stage reads for the list
# ageing and the counters, form the context column facing the band.
export SACK_BANKS            := 12
export SACK_DIE_LIMIT_UM2    := 18560.0
export SACK_CONTEXT_COLUMN   := 1 2 3 4
export SACK_CONTEXT_ON_BANKS := 0
