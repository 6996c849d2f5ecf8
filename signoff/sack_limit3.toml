# ------------------------------------------------------------------------------
# sack_limit3.toml : sign-off configuration of the limit revision
# ------------------------------------------------------------------------------

include = "signoff/sack.limits.toml"
design  = "eco/limit3/design.json"
patience = 4

[files]
synth = "build/limit3/flow/results/1_synth.v"
odb   = "build/limit3/flow/results/final.odb"
gds   = "build/limit3/flow/results/final.gds"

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
names  = ["ack_data[7]", "ack_data[11]", "ack_data[12]", "ack_data[13]", "ack_data[14]", "ack_data[15]", "ack_data[48]", "ack_data[49]", "ack_data[50]", "ack_data[51]", "ack_data[52]", "ack_data[53]", "ack_data[54]", "ack_data[55]", "ack_data[56]", "ack_data[57]", "ack_data[58]", "ack_data[59]", "ack_data[60]", "ack_data[61]", "ack_data[62]", "ack_data[63]"]
reason = "reserved ACK bits and the D-SACK flag, which the interface specification fixes at 0 in the limit revision"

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
# Metal-only ECO
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/final.odb"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
# LIMIT3 is the spare flop spare_SDFHx1_9, renamed to the revision's register
# on the leaf and chain place the spare had; the clock tree check sees it as
# a removed and an added sink. Its master and place are the base's, so
# base_layers needs no exception.
except = ["spare_SDFHx1_9", "control.limit3$_SDFFE_PN0P_"]
reason = "the limit revision is a metal-only change on the base revision's final database: every cell, fill included, keeps its master and place, and only wires and vias differ; the one exception is the spare flop that becomes CONTROL.LIMIT3 under the revision's register name, on the same clock leaf and place"

# The renamed spare counts as one removed and one added cell, and nothing else
# may be added, removed, moved or resized.
[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 2
