# Gordes-ULC sign-off

include = "signoff/gordes_ulc.limits.toml"
design = "design.json"

# Build folder of the flow, build/flow unless -D flow=FOLDER names another run's
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Modes: scan_en held at 0 in func and free in shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop but the reset synchronizers for a scan flip-flop and stitches the chains after placement"

# hresetn is released with the timing of an AHB input, because the AHB slave samples it
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.250]

# AHB inputs that the register file does not need
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "every register is a word and accesses of other sizes act on the whole word, so haddr[1:0] and hsize are not used; htrans[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_registers/br_ack*"]
to = ["u_ahb_slave/u_ack_sync/sync_first*"]
reason = "bridge acknowledge into the AHB clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave/br_req*"]
to = ["u_registers/u_req_sync/sync_first*"]
reason = "bridge request into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset/sync_last*"]
to = ["u_ahb_slave/u_core_reset_sync/sync_first*"]
reason = "core reset state into the AHB clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_reset/sync_last*"]
to = ["u_registers/u_ahb_reset_sync/sync_first*"]
reason = "AHB reset state into the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave/br_addr*", "u_ahb_slave/br_write*", "u_ahb_slave/br_wdata*"]
reason = "address, write flag and write data are held stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers/br_rdata*"]
reason = "read data is held stable while the synchronized acknowledge is high"

# hresetn at the AHB data phase registers
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave/state*", "u_ahb_slave/hreadyout*"]
reason = "hresetn is released synchronously to hclk and is timed there as an AHB input; it lets the slave hold a data phase taken after hresetn rose. An assertion reaches these registers alongside the synchronizer's clear, and from the next edge both keep hreadyout high"

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
to = ["u_core_reset/sync_*", "u_ahb_reset/sync_*"]
modes = ["func"]
reason = "asynchronous reset ports, each into its two-flop reset synchronizer"

# Resets in shift mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
to = ["u_core_reset/sync_*", "u_ahb_reset/sync_*"]
modes = ["shift"]
reason = "asynchronous reset ports, each into its two-flop reset synchronizer, which stays off the chains"

# Outline fixed at the five-lane RTL freeze: 53% of that netlist's cells and macros, 2:1
[[goal]]
figure = "die_width_um"
min = 250.01
max = 250.03

[[goal]]
figure = "die_height_um"
min = 125.00
max = 125.02


# Hand-off views kept in the repository, held to the ones built from the final database
[[rebuilt]]
committed = "handoff/gordes_ulc.lef"
built = "$flow/views/gordes_ulc.lef"

[[rebuilt]]
committed = "handoff/gordes_ulc_slow.lib"
built = "$flow/views/gordes_ulc_slow.lib"

[[rebuilt]]
committed = "handoff/gordes_ulc_fast.lib"
built = "$flow/views/gordes_ulc_fast.lib"
