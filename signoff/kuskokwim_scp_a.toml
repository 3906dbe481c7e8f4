include = "signoff/kuskokwim_scp_a.limits.toml"
design = "design.json"

[files]
synth = "build/a/synth.v"
def = "build/a/final.def"
gds = "build/a/final.gds"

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
# 5 rows at y = 6.4 + 40j um. Each bump's pad lands on the M9 strap of its net beneath it, and is
# taken as three feed points 3 um apart along that strap. The section below is written by
# scripts/bump_grid.py from the core area.
[power]
sources.VDD = [
    ["M9", 27.46, 3.4], ["M9", 27.46, 6.4], ["M9", 27.46, 9.4],
    ["M9", 27.46, 43.4], ["M9", 27.46, 46.4], ["M9", 27.46, 49.4],
    ["M9", 27.46, 83.4], ["M9", 27.46, 86.4], ["M9", 27.46, 89.4],
    ["M9", 27.46, 123.4], ["M9", 27.46, 126.4], ["M9", 27.46, 129.4],
    ["M9", 27.46, 163.4], ["M9", 27.46, 166.4], ["M9", 27.46, 169.4],
    ["M9", 67.46, 3.4], ["M9", 67.46, 6.4], ["M9", 67.46, 9.4],
    ["M9", 67.46, 43.4], ["M9", 67.46, 46.4], ["M9", 67.46, 49.4],
    ["M9", 67.46, 83.4], ["M9", 67.46, 86.4], ["M9", 67.46, 89.4],
    ["M9", 67.46, 123.4], ["M9", 67.46, 126.4], ["M9", 67.46, 129.4],
    ["M9", 67.46, 163.4], ["M9", 67.46, 166.4], ["M9", 67.46, 169.4],
    ["M9", 107.46, 3.4], ["M9", 107.46, 6.4], ["M9", 107.46, 9.4],
    ["M9", 107.46, 43.4], ["M9", 107.46, 46.4], ["M9", 107.46, 49.4],
    ["M9", 107.46, 83.4], ["M9", 107.46, 86.4], ["M9", 107.46, 89.4],
    ["M9", 107.46, 123.4], ["M9", 107.46, 126.4], ["M9", 107.46, 129.4],
    ["M9", 107.46, 163.4], ["M9", 107.46, 166.4], ["M9", 107.46, 169.4],
    ["M9", 147.46, 3.4], ["M9", 147.46, 6.4], ["M9", 147.46, 9.4],
    ["M9", 147.46, 43.4], ["M9", 147.46, 46.4], ["M9", 147.46, 49.4],
    ["M9", 147.46, 83.4], ["M9", 147.46, 86.4], ["M9", 147.46, 89.4],
    ["M9", 147.46, 123.4], ["M9", 147.46, 126.4], ["M9", 147.46, 129.4],
    ["M9", 147.46, 163.4], ["M9", 147.46, 166.4], ["M9", 147.46, 169.4],
    ["M9", 187.46, 3.4], ["M9", 187.46, 6.4], ["M9", 187.46, 9.4],
    ["M9", 187.46, 43.4], ["M9", 187.46, 46.4], ["M9", 187.46, 49.4],
    ["M9", 187.46, 83.4], ["M9", 187.46, 86.4], ["M9", 187.46, 89.4],
    ["M9", 187.46, 123.4], ["M9", 187.46, 126.4], ["M9", 187.46, 129.4],
    ["M9", 187.46, 163.4], ["M9", 187.46, 166.4], ["M9", 187.46, 169.4],
    ["M9", 227.46, 3.4], ["M9", 227.46, 6.4], ["M9", 227.46, 9.4],
    ["M9", 227.46, 43.4], ["M9", 227.46, 46.4], ["M9", 227.46, 49.4],
    ["M9", 227.46, 83.4], ["M9", 227.46, 86.4], ["M9", 227.46, 89.4],
    ["M9", 227.46, 123.4], ["M9", 227.46, 126.4], ["M9", 227.46, 129.4],
    ["M9", 227.46, 163.4], ["M9", 227.46, 166.4], ["M9", 227.46, 169.4],
]
sources.VSS = [
    ["M9", 7.46, 3.4], ["M9", 7.46, 6.4], ["M9", 7.46, 9.4],
    ["M9", 7.46, 43.4], ["M9", 7.46, 46.4], ["M9", 7.46, 49.4],
    ["M9", 7.46, 83.4], ["M9", 7.46, 86.4], ["M9", 7.46, 89.4],
    ["M9", 7.46, 123.4], ["M9", 7.46, 126.4], ["M9", 7.46, 129.4],
    ["M9", 7.46, 163.4], ["M9", 7.46, 166.4], ["M9", 7.46, 169.4],
    ["M9", 47.46, 3.4], ["M9", 47.46, 6.4], ["M9", 47.46, 9.4],
    ["M9", 47.46, 43.4], ["M9", 47.46, 46.4], ["M9", 47.46, 49.4],
    ["M9", 47.46, 83.4], ["M9", 47.46, 86.4], ["M9", 47.46, 89.4],
    ["M9", 47.46, 123.4], ["M9", 47.46, 126.4], ["M9", 47.46, 129.4],
    ["M9", 47.46, 163.4], ["M9", 47.46, 166.4], ["M9", 47.46, 169.4],
    ["M9", 87.46, 3.4], ["M9", 87.46, 6.4], ["M9", 87.46, 9.4],
    ["M9", 87.46, 43.4], ["M9", 87.46, 46.4], ["M9", 87.46, 49.4],
    ["M9", 87.46, 83.4], ["M9", 87.46, 86.4], ["M9", 87.46, 89.4],
    ["M9", 87.46, 123.4], ["M9", 87.46, 126.4], ["M9", 87.46, 129.4],
    ["M9", 87.46, 163.4], ["M9", 87.46, 166.4], ["M9", 87.46, 169.4],
    ["M9", 127.46, 3.4], ["M9", 127.46, 6.4], ["M9", 127.46, 9.4],
    ["M9", 127.46, 43.4], ["M9", 127.46, 46.4], ["M9", 127.46, 49.4],
    ["M9", 127.46, 83.4], ["M9", 127.46, 86.4], ["M9", 127.46, 89.4],
    ["M9", 127.46, 123.4], ["M9", 127.46, 126.4], ["M9", 127.46, 129.4],
    ["M9", 127.46, 163.4], ["M9", 127.46, 166.4], ["M9", 127.46, 169.4],
    ["M9", 167.46, 3.4], ["M9", 167.46, 6.4], ["M9", 167.46, 9.4],
    ["M9", 167.46, 43.4], ["M9", 167.46, 46.4], ["M9", 167.46, 49.4],
    ["M9", 167.46, 83.4], ["M9", 167.46, 86.4], ["M9", 167.46, 89.4],
    ["M9", 167.46, 123.4], ["M9", 167.46, 126.4], ["M9", 167.46, 129.4],
    ["M9", 167.46, 163.4], ["M9", 167.46, 166.4], ["M9", 167.46, 169.4],
    ["M9", 207.46, 3.4], ["M9", 207.46, 6.4], ["M9", 207.46, 9.4],
    ["M9", 207.46, 43.4], ["M9", 207.46, 46.4], ["M9", 207.46, 49.4],
    ["M9", 207.46, 83.4], ["M9", 207.46, 86.4], ["M9", 207.46, 89.4],
    ["M9", 207.46, 123.4], ["M9", 207.46, 126.4], ["M9", 207.46, 129.4],
    ["M9", 207.46, 163.4], ["M9", 207.46, 166.4], ["M9", 207.46, 169.4],
    ["M9", 247.46, 3.4], ["M9", 247.46, 6.4], ["M9", 247.46, 9.4],
    ["M9", 247.46, 43.4], ["M9", 247.46, 46.4], ["M9", 247.46, 49.4],
    ["M9", 247.46, 83.4], ["M9", 247.46, 86.4], ["M9", 247.46, 89.4],
    ["M9", 247.46, 123.4], ["M9", 247.46, 126.4], ["M9", 247.46, 129.4],
    ["M9", 247.46, 163.4], ["M9", 247.46, 166.4], ["M9", 247.46, 169.4],
]
