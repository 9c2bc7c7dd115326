include = "signoff/rdm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/rdm.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rdm.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "an AHB-Lite slave may ignore the burst type and protection, and takes NONSEQ and SEQ alike from htrans[1]"

# Clock-domain crossings of rdm_cdc and the core reset
[[crossing]]
scheme = "synchroniser"
from = ["cdc.core_state[*]_reg", "cdc.event_seen[*]_reg", "cdc.event_toggle[*]_reg", "cdc.request_pending_reg"]
reason = "two-flop synchronizers of the request level, the core state (two level bits that change one at a time), the event toggles and their echoes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["reset_sync.reset_stage_reg"]
reason = "rdm_reset_sync samples the core reset on clk with two plain flops, so the reset asserts and releases on clock edges; no flop of the core sees rst_n directly"

[[crossing]]
scheme = "reset"
from = ["cdc.fabric_running_reg", "reset_sync.reset_reg"]
reason = "each reset reaches the other clock only through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cdc.held_address[*]_reg", "cdc.held_wdata[*]_reg", "cdc.held_write_reg"]
reason = "the access fields are held on hclk from the start of an access until the core reports it done, and the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["cdc.result_rdata[*]_reg", "cdc.result_error_reg"]
reason = "the result is held on clk from the core's DONE until the next access, and the AHB slave samples it only with the synchronized DONE state"
