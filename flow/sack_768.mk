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
export CLK_PERIOD_PS    := 1176

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Twelve banks stand in four columns of three. A column of all five context
# memories is taller than the core, so contexts 0 to 3 form the context column
# facing the band, as in the base, and context 4 stands on top of bank column
# a with its pins in the first channel. Context 0 feeds the window logic,
# which placement keeps in the band beside the slot registers, and context 4
# holds only counters 2 and 3, whose update is short and self-contained.
export SACK_BANKS            := 12
export SACK_DIE_LIMIT_UM2    := 18560.0
export SACK_CONTEXT_COLUMN   := 0 1 2 3
export SACK_CONTEXT_ON_BANKS := 4
