include = "signoff/kuskokwim_scp_b.limits.toml"
design = "design.json"

[files]
synth = "build/b/synth.v"
def = "build/b/final.def"
gds = "build/b/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter only their own synchronisers, one in each domain"

# Each reset also reaches the other domain, through a two-flop synchroniser of its own.
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.chain_q*", "u_cfg_rst_sync.chain_q*"]
reason = "a domain's synchronised reset is synchronised again in the other domain"

# Both register port crossings are four-phase handshakes: the request and the acknowledge
# pass two-flop synchronisers, and the data they qualify is held while they are up.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_snapshot.req_q*", "u_regs.u_snapshot.ack_q*", "u_regs.u_counter_link.req_q*", "u_regs.u_counter_link.ack_q*"]
reason = "request and acknowledge of the snapshot and counter handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.settings*", "u_regs.u_counter_link.g_hold.hold_q*", "u_regs.u_counter_link.reply_q*"]
reason = "the configuration snapshot, the counter request and the count read back are held while the request or acknowledge that qualifies them is up"

# POWER
# The chip's bumps sit on a 40 um grid on each rail, VSS and VDD 20 um apart in x, placed
# centrally over the core: VSS at x = 7.46 + 40i um (7 columns), VDD at 27.46 + 40i um (6),
# 4 rows at y = 22.08 + 40j um. Each bump's pad lands on the M9 strap of its net beneath it, and is
# taken as three feed points 3 um apart along that strap. The section below is written by
# scripts/bump_grid.py from the core area.
[power]
sources.VDD = [
    ["M9", 27.46, 19.08], ["M9", 27.46, 22.08], ["M9", 27.46, 25.08],
    ["M9", 27.46, 59.08], ["M9", 27.46, 62.08], ["M9", 27.46, 65.08],
    ["M9", 27.46, 99.08], ["M9", 27.46, 102.08], ["M9", 27.46, 105.08],
    ["M9", 27.46, 139.08], ["M9", 27.46, 142.08], ["M9", 27.46, 145.08],
    ["M9", 67.46, 19.08], ["M9", 67.46, 22.08], ["M9", 67.46, 25.08],
    ["M9", 67.46, 59.08], ["M9", 67.46, 62.08], ["M9", 67.46, 65.08],
    ["M9", 67.46, 99.08], ["M9", 67.46, 102.08], ["M9", 67.46, 105.08],
    ["M9", 67.46, 139.08], ["M9", 67.46, 142.08], ["M9", 67.46, 145.08],
    ["M9", 107.46, 19.08], ["M9", 107.46, 22.08], ["M9", 107.46, 25.08],
    ["M9", 107.46, 59.08], ["M9", 107.46, 62.08], ["M9", 107.46, 65.08],
    ["M9", 107.46, 99.08], ["M9", 107.46, 102.08], ["M9", 107.46, 105.08],
    ["M9", 107.46, 139.08], ["M9", 107.46, 142.08], ["M9", 107.46, 145.08],
    ["M9", 147.46, 19.08], ["M9", 147.46, 22.08], ["M9", 147.46, 25.08],
    ["M9", 147.46, 59.08], ["M9", 147.46, 62.08], ["M9", 147.46, 65.08],
    ["M9", 147.46, 99.08], ["M9", 147.46, 102.08], ["M9", 147.46, 105.08],
    ["M9", 147.46, 139.08], ["M9", 147.46, 142.08], ["M9", 147.46, 145.08],
    ["M9", 187.46, 19.08], ["M9", 187.46, 22.08], ["M9", 187.46, 25.08],
    ["M9", 187.46, 59.08], ["M9", 187.46, 62.08], ["M9", 187.46, 65.08],
    ["M9", 187.46, 99.08], ["M9", 187.46, 102.08], ["M9", 187.46, 105.08],
    ["M9", 187.46, 139.08], ["M9", 187.46, 142.08], ["M9", 187.46, 145.08],
    ["M9", 227.46, 19.08], ["M9", 227.46, 22.08], ["M9", 227.46, 25.08],
    ["M9", 227.46, 59.08], ["M9", 227.46, 62.08], ["M9", 227.46, 65.08],
    ["M9", 227.46, 99.08], ["M9", 227.46, 102.08], ["M9", 227.46, 105.08],
    ["M9", 227.46, 139.08], ["M9", 227.46, 142.08], ["M9", 227.46, 145.08],
]
sources.VSS = [
    ["M9", 7.46, 19.08], ["M9", 7.46, 22.08], ["M9", 7.46, 25.08],
    ["M9", 7.46, 59.08], ["M9", 7.46, 62.08], ["M9", 7.46, 65.08],
    ["M9", 7.46, 99.08], ["M9", 7.46, 102.08], ["M9", 7.46, 105.08],
    ["M9", 7.46, 139.08], ["M9", 7.46, 142.08], ["M9", 7.46, 145.08],
    ["M9", 47.46, 19.08], ["M9", 47.46, 22.08], ["M9", 47.46, 25.08],
    ["M9", 47.46, 59.08], ["M9", 47.46, 62.08], ["M9", 47.46, 65.08],
    ["M9", 47.46, 99.08], ["M9", 47.46, 102.08], ["M9", 47.46, 105.08],
    ["M9", 47.46, 139.08], ["M9", 47.46, 142.08], ["M9", 47.46, 145.08],
    ["M9", 87.46, 19.08], ["M9", 87.46, 22.08], ["M9", 87.46, 25.08],
    ["M9", 87.46, 59.08], ["M9", 87.46, 62.08], ["M9", 87.46, 65.08],
    ["M9", 87.46, 99.08], ["M9", 87.46, 102.08], ["M9", 87.46, 105.08],
    ["M9", 87.46, 139.08], ["M9", 87.46, 142.08], ["M9", 87.46, 145.08],
    ["M9", 127.46, 19.08], ["M9", 127.46, 22.08], ["M9", 127.46, 25.08],
    ["M9", 127.46, 59.08], ["M9", 127.46, 62.08], ["M9", 127.46, 65.08],
    ["M9", 127.46, 99.08], ["M9", 127.46, 102.08], ["M9", 127.46, 105.08],
    ["M9", 127.46, 139.08], ["M9", 127.46, 142.08], ["M9", 127.46, 145.08],
    ["M9", 167.46, 19.08], ["M9", 167.46, 22.08], ["M9", 167.46, 25.08],
    ["M9", 167.46, 59.08], ["M9", 167.46, 62.08], ["M9", 167.46, 65.08],
    ["M9", 167.46, 99.08], ["M9", 167.46, 102.08], ["M9", 167.46, 105.08],
    ["M9", 167.46, 139.08], ["M9", 167.46, 142.08], ["M9", 167.46, 145.08],
    ["M9", 207.46, 19.08], ["M9", 207.46, 22.08], ["M9", 207.46, 25.08],
    ["M9", 207.46, 59.08], ["M9", 207.46, 62.08], ["M9", 207.46, 65.08],
    ["M9", 207.46, 99.08], ["M9", 207.46, 102.08], ["M9", 207.46, 105.08],
    ["M9", 207.46, 139.08], ["M9", 207.46, 142.08], ["M9", 207.46, 145.08],
    ["M9", 247.46, 19.08], ["M9", 247.46, 22.08], ["M9", 247.46, 25.08],
    ["M9", 247.46, 59.08], ["M9", 247.46, 62.08], ["M9", 247.46, 65.08],
    ["M9", 247.46, 99.08], ["M9", 247.46, 102.08], ["M9", 247.46, 105.08],
    ["M9", 247.46, 139.08], ["M9", 247.46, 142.08], ["M9", 247.46, 145.08],
]
