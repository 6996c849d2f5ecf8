# ------------------------------------------------------------------------------
# sack_dsack.toml : sign-off configuration of the D-SACK revision
# ------------------------------------------------------------------------------

include = "signoff/sack.limits.toml"
design  = "eco/dsack/design.json"
patience = 4

[files]
synth = "build/eco/flow/results/1_synth.v"
odb   = "build/eco/flow/results/final.odb"
gds   = "build/eco/flow/results/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sack_func.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc  = ["constraints/sack_shift.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the flow after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["control.acknowledge", "reg_port.request"]
reason = "the request and its acknowledge cross through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from   = ["control.read_data"]
to     = ["reg_port.reg_rdata"]
reason = "read data is held while the acknowledge is high and taken once the synchronised acknowledge rises"

[[crossing]]
scheme = "qualified"
from   = ["reg_port.address", "reg_port.write", "reg_port.write_data"]
reason = "the payload is loaded only on accept and held while the request is high, and the core takes it after the synchronised request"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ack_data[11]", "ack_data[12]", "ack_data[13]", "ack_data[14]", "ack_data[15]", "ack_data[48]", "ack_data[49]", "ack_data[50]", "ack_data[51]", "ack_data[52]", "ack_data[53]", "ack_data[54]", "ack_data[55]", "ack_data[56]", "ack_data[57]", "ack_data[58]", "ack_data[59]", "ack_data[60]", "ack_data[61]", "ack_data[62]", "ack_data[63]"]
reason = "reserved ACK bits, which the interface specification fixes at 0"

[[allow]]
what   = "unread_input"
names  = ["rng_data[46]", "rng_data[47]", "rng_data[48]", "rng_data[49]", "rng_data[50]", "rng_data[51]", "rng_data[52]", "rng_data[53]", "rng_data[54]", "rng_data[55]", "rng_data[56]", "rng_data[57]", "rng_data[58]", "rng_data[59]", "rng_data[60]", "rng_data[61]", "rng_data[62]", "rng_data[63]"]
reason = "reserved range bits, which the interface specification says are ignored"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "sack_control"
text   = ["default: begin"]
reason = "the state register is loaded only with the six declared codes, so no input reaches codes 6 and 7"

[[coverage.exclude]]
module = "sack_run_search"
text   = ["2'b11: left_group = first_group_after"]
reason = "the left edge carries into the next group only for a zero at bit 63 of bank 15 below the start bank, which would be the start bank itself, whose bits from the range start upward are excluded"

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/final.odb"
keep   = ["clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
# The five new registers are the spare flops spare_SDFHx1_0, 3, 5, 6 and 8,
# renamed, on the leaves and chain places the spares had; the clock tree and
# placement checks see each as a removed and an added cell. The tie cell
# _62176__1 held ACK bit 7 low in the base revision, and the ECO removes it.
# The names are those of run R24's base and ECO log, and change with every
# new synthesis or placement of the base.
except = ["spare_SDFHx1_0", "spare_SDFHx1_3", "spare_SDFHx1_5", "spare_SDFHx1_6", "spare_SDFHx1_8",
          "control.dsack_enable$_SDFFE_PN0P_", "pipeline.ag_dsack$_DFF_P_", "pipeline.fm_dsack$_DFF_P_",
          "ack_output.ack_data[7]$_DFF_P_", "ack_output.skid_data[7]$_DFF_P_", "_62176__1"]
reason = "the D-SACK revision is an ECO on the base revision's final database, with the clock tree, the ports, the outline and every base cell's place unchanged; the exceptions are the five spare flops that become the revision's new registers under their new names, on the same clock leaves and places, and the tie cell that the revision's ACK bit 7 driver replaces"

[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 500
