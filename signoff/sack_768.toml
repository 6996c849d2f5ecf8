# ------------------------------------------------------------------------------
# sack_768.toml : sign-off configuration of the 768-segment derivative
# ------------------------------------------------------------------------------

include = "signoff/sack_768.limits.toml"
design  = "design_768.json"
patience = 4

[files]
synth = "build/768/flow/results/1_synth.v"
odb   = "build/768/flow/results/final.odb"
gds   = "build/768/flow/results/final.gds"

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
reason = "reserved ACK bits and the D-SACK flag, which the interface specification fixes at 0 in this part"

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
