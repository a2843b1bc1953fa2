# Poyang-VAF 1.2 GHz grade sign-off configuration

include = ["signoff/vaf_1200.limits.toml", "signoff/bumps.toml"]
design = "build/vaf_1200/design.json"
patience = 6

[files]
synth = "build/vaf_1200/synth/vaf.v"
def = "build/vaf_1200/eco/final.def"
gds = "build/vaf_1200/gds/vaf.gds"

# Release 1.2's floorplan: the ports, pins and their order, the outline and the
# power grid's layers M8, M9, V7 and V8 of final-6

[frozen]
start = "signoff/frozen_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]

# Bump feed points of the grade's floorplan against the committed ones

[[rebuilt]]
committed = "signoff/bumps.toml"
built = "build/vaf_1200/floorplan/bumps.toml"

# The grade's goals: cell area within a tenth over release 1.2's 8,681.8 um2,
# and the peak-workload power at 1.2 GHz within 34.0 mW. The hold buffers'
# count of at most 2,500 is an own check (make hold-census).

[[goal]]
figure = "cell_area_um2"
max = 9550

[[goal]]
figure = "power_mw"
max = 34.0

# Modes

[[mode]]
name = "func"
sdc = ["constraints/vaf_1200/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/vaf_1200/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vaf_1200/mbist.sdc"]

# Register files

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/lib/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/lib/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# Scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Lockup latches

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit for half a cycle where a scan chain passes from one clock to the other"

# Unread inputs

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave tells transfers apart by HTRANS[1] alone: NONSEQ and SEQ are served alike, IDLE and BUSY are not transfers"

# Power window

[power]
workload = "test=workload,period_ns=0.833"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Clock domain crossings and asynchronous inputs

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_regfile.acknowledge", "u_regfile.core_ready", "u_regfile.refusal", "u_ahb_slave.u_core_ready_sync.q"]
reason = "register access handshake: the fabric's request, the core's acknowledge, ready flag and refusal, and the fabric's echo of the ready flag each pass a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
reason = "core reset, asserted and released through a synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.u_sync.first_stage"]
reason = "fabric reset, asserted and released through a synchronizer on hclk"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.ahb_hreadyout", "u_ahb_slave.ahb_hresp", "u_ahb_slave.pending", "u_ahb_slave.reset_seen"]
reason = "the AHB slave clears its response and pending flags on the raw bus reset, so that no transfer is answered while the synchronized reset is still on its way; the bus releases hresetn on an hclk edge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_write_data"]
to = ["u_regfile.access_address", "u_regfile.access_write", "u_regfile.access_write_data"]
reason = "held address and write data, stable while the request is up and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.response_data"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "held read data, stable while the acknowledge is up and taken on the synchronized acknowledge"
