include = "signoff/ocm.limits.toml"
design = "design.json"

# The timing audit of the top searches from and to each of its 2,387 ports alone, before and after the path
# exceptions, at about 1 s a search in each mode (runs/top_timing_audit.rst), which takes over an hour.
patience = 6

# The layout is the routed top with spare cells added by an ECO.
[files]
synth = "build/ocm/synth/ocm.v"
def = "build/ocm/eco/ocm.def"
gds = "build/ocm/eco/ocm.gds"

# POWER
# Bumps of 16 um on a 50 um pitch, VDD from (16.4, 22.6) um and VSS from (41.4, 47.6) um. Each bump feeds the M9
# straps of its net that lie under its pad, one row of bumps to a line.
[power]
sources.VDD = [
  ["M9", 12.4, 22.6], ["M9", 17.8, 22.6], ["M9", 23.2, 22.6], ["M9", 61, 22.6], ["M9", 66.4, 22.6], ["M9", 71.8, 22.6], ["M9", 109.6, 22.6], ["M9", 115, 22.6], ["M9", 120.4, 22.6], ["M9", 163.6, 22.6], ["M9", 169, 22.6], ["M9", 212.2, 22.6], ["M9", 217.6, 22.6], ["M9", 223, 22.6],
  ["M9", 12.4, 72.6], ["M9", 17.8, 72.6], ["M9", 23.2, 72.6], ["M9", 61, 72.6], ["M9", 66.4, 72.6], ["M9", 71.8, 72.6], ["M9", 109.6, 72.6], ["M9", 115, 72.6], ["M9", 120.4, 72.6], ["M9", 163.6, 72.6], ["M9", 169, 72.6], ["M9", 212.2, 72.6], ["M9", 217.6, 72.6], ["M9", 223, 72.6],
  ["M9", 12.4, 122.6], ["M9", 17.8, 122.6], ["M9", 23.2, 122.6], ["M9", 61, 122.6], ["M9", 66.4, 122.6], ["M9", 71.8, 122.6], ["M9", 109.6, 122.6], ["M9", 115, 122.6], ["M9", 120.4, 122.6], ["M9", 163.6, 122.6], ["M9", 169, 122.6], ["M9", 212.2, 122.6], ["M9", 217.6, 122.6], ["M9", 223, 122.6],
  ["M9", 12.4, 172.6], ["M9", 17.8, 172.6], ["M9", 23.2, 172.6], ["M9", 61, 172.6], ["M9", 66.4, 172.6], ["M9", 71.8, 172.6], ["M9", 109.6, 172.6], ["M9", 115, 172.6], ["M9", 120.4, 172.6], ["M9", 163.6, 172.6], ["M9", 169, 172.6], ["M9", 212.2, 172.6], ["M9", 217.6, 172.6], ["M9", 223, 172.6],
  ["M9", 12.4, 222.6], ["M9", 17.8, 222.6], ["M9", 23.2, 222.6], ["M9", 61, 222.6], ["M9", 66.4, 222.6], ["M9", 71.8, 222.6], ["M9", 109.6, 222.6], ["M9", 115, 222.6], ["M9", 120.4, 222.6], ["M9", 163.6, 222.6], ["M9", 169, 222.6], ["M9", 212.2, 222.6], ["M9", 217.6, 222.6], ["M9", 223, 222.6],
  ["M9", 12.4, 272.6], ["M9", 17.8, 272.6], ["M9", 23.2, 272.6], ["M9", 61, 272.6], ["M9", 66.4, 272.6], ["M9", 71.8, 272.6], ["M9", 109.6, 272.6], ["M9", 115, 272.6], ["M9", 120.4, 272.6], ["M9", 163.6, 272.6], ["M9", 169, 272.6], ["M9", 212.2, 272.6], ["M9", 217.6, 272.6], ["M9", 223, 272.6],
  ["M9", 12.4, 322.6], ["M9", 17.8, 322.6], ["M9", 23.2, 322.6], ["M9", 61, 322.6], ["M9", 66.4, 322.6], ["M9", 71.8, 322.6], ["M9", 109.6, 322.6], ["M9", 115, 322.6], ["M9", 120.4, 322.6], ["M9", 163.6, 322.6], ["M9", 169, 322.6], ["M9", 212.2, 322.6], ["M9", 217.6, 322.6], ["M9", 223, 322.6],
  ["M9", 12.4, 372.6], ["M9", 17.8, 372.6], ["M9", 23.2, 372.6], ["M9", 61, 372.6], ["M9", 66.4, 372.6], ["M9", 71.8, 372.6], ["M9", 109.6, 372.6], ["M9", 115, 372.6], ["M9", 120.4, 372.6], ["M9", 163.6, 372.6], ["M9", 169, 372.6], ["M9", 212.2, 372.6], ["M9", 217.6, 372.6], ["M9", 223, 372.6],
  ["M9", 12.4, 422.6], ["M9", 17.8, 422.6], ["M9", 23.2, 422.6], ["M9", 61, 422.6], ["M9", 66.4, 422.6], ["M9", 71.8, 422.6], ["M9", 109.6, 422.6], ["M9", 115, 422.6], ["M9", 120.4, 422.6], ["M9", 163.6, 422.6], ["M9", 169, 422.6], ["M9", 212.2, 422.6], ["M9", 217.6, 422.6], ["M9", 223, 422.6],
  ["M9", 12.4, 472.6], ["M9", 17.8, 472.6], ["M9", 23.2, 472.6], ["M9", 61, 472.6], ["M9", 66.4, 472.6], ["M9", 71.8, 472.6], ["M9", 109.6, 472.6], ["M9", 115, 472.6], ["M9", 120.4, 472.6], ["M9", 163.6, 472.6], ["M9", 169, 472.6], ["M9", 212.2, 472.6], ["M9", 217.6, 472.6], ["M9", 223, 472.6],
  ["M9", 12.4, 522.6], ["M9", 17.8, 522.6], ["M9", 23.2, 522.6], ["M9", 61, 522.6], ["M9", 66.4, 522.6], ["M9", 71.8, 522.6], ["M9", 109.6, 522.6], ["M9", 115, 522.6], ["M9", 120.4, 522.6], ["M9", 163.6, 522.6], ["M9", 169, 522.6], ["M9", 212.2, 522.6], ["M9", 217.6, 522.6], ["M9", 223, 522.6],
  ["M9", 12.4, 572.6], ["M9", 17.8, 572.6], ["M9", 23.2, 572.6], ["M9", 61, 572.6], ["M9", 66.4, 572.6], ["M9", 71.8, 572.6], ["M9", 109.6, 572.6], ["M9", 115, 572.6], ["M9", 120.4, 572.6], ["M9", 163.6, 572.6], ["M9", 169, 572.6], ["M9", 212.2, 572.6], ["M9", 217.6, 572.6], ["M9", 223, 572.6],
  ["M9", 12.4, 622.6], ["M9", 17.8, 622.6], ["M9", 23.2, 622.6], ["M9", 61, 622.6], ["M9", 66.4, 622.6], ["M9", 71.8, 622.6], ["M9", 109.6, 622.6], ["M9", 115, 622.6], ["M9", 120.4, 622.6], ["M9", 163.6, 622.6], ["M9", 169, 622.6], ["M9", 212.2, 622.6], ["M9", 217.6, 622.6], ["M9", 223, 622.6],
  ["M9", 12.4, 672.6], ["M9", 17.8, 672.6], ["M9", 23.2, 672.6], ["M9", 61, 672.6], ["M9", 66.4, 672.6], ["M9", 71.8, 672.6], ["M9", 109.6, 672.6], ["M9", 115, 672.6], ["M9", 120.4, 672.6], ["M9", 163.6, 672.6], ["M9", 169, 672.6], ["M9", 212.2, 672.6], ["M9", 217.6, 672.6], ["M9", 223, 672.6],
  ["M9", 12.4, 722.6], ["M9", 17.8, 722.6], ["M9", 23.2, 722.6], ["M9", 61, 722.6], ["M9", 66.4, 722.6], ["M9", 71.8, 722.6], ["M9", 109.6, 722.6], ["M9", 115, 722.6], ["M9", 120.4, 722.6], ["M9", 163.6, 722.6], ["M9", 169, 722.6], ["M9", 212.2, 722.6], ["M9", 217.6, 722.6], ["M9", 223, 722.6],
]
sources.VSS = [
  ["M9", 36.7, 47.6], ["M9", 42.1, 47.6], ["M9", 47.5, 47.6], ["M9", 85.3, 47.6], ["M9", 90.7, 47.6], ["M9", 96.1, 47.6], ["M9", 139.3, 47.6], ["M9", 144.7, 47.6], ["M9", 187.9, 47.6], ["M9", 193.3, 47.6],
  ["M9", 36.7, 97.6], ["M9", 42.1, 97.6], ["M9", 47.5, 97.6], ["M9", 85.3, 97.6], ["M9", 90.7, 97.6], ["M9", 96.1, 97.6], ["M9", 139.3, 97.6], ["M9", 144.7, 97.6], ["M9", 187.9, 97.6], ["M9", 193.3, 97.6],
  ["M9", 36.7, 147.6], ["M9", 42.1, 147.6], ["M9", 47.5, 147.6], ["M9", 85.3, 147.6], ["M9", 90.7, 147.6], ["M9", 96.1, 147.6], ["M9", 139.3, 147.6], ["M9", 144.7, 147.6], ["M9", 187.9, 147.6], ["M9", 193.3, 147.6],
  ["M9", 36.7, 197.6], ["M9", 42.1, 197.6], ["M9", 47.5, 197.6], ["M9", 85.3, 197.6], ["M9", 90.7, 197.6], ["M9", 96.1, 197.6], ["M9", 139.3, 197.6], ["M9", 144.7, 197.6], ["M9", 187.9, 197.6], ["M9", 193.3, 197.6],
  ["M9", 36.7, 247.6], ["M9", 42.1, 247.6], ["M9", 47.5, 247.6], ["M9", 85.3, 247.6], ["M9", 90.7, 247.6], ["M9", 96.1, 247.6], ["M9", 139.3, 247.6], ["M9", 144.7, 247.6], ["M9", 187.9, 247.6], ["M9", 193.3, 247.6],
  ["M9", 36.7, 297.6], ["M9", 42.1, 297.6], ["M9", 47.5, 297.6], ["M9", 85.3, 297.6], ["M9", 90.7, 297.6], ["M9", 96.1, 297.6], ["M9", 139.3, 297.6], ["M9", 144.7, 297.6], ["M9", 187.9, 297.6], ["M9", 193.3, 297.6],
  ["M9", 36.7, 347.6], ["M9", 42.1, 347.6], ["M9", 47.5, 347.6], ["M9", 85.3, 347.6], ["M9", 90.7, 347.6], ["M9", 96.1, 347.6], ["M9", 139.3, 347.6], ["M9", 144.7, 347.6], ["M9", 187.9, 347.6], ["M9", 193.3, 347.6],
  ["M9", 36.7, 397.6], ["M9", 42.1, 397.6], ["M9", 47.5, 397.6], ["M9", 85.3, 397.6], ["M9", 90.7, 397.6], ["M9", 96.1, 397.6], ["M9", 139.3, 397.6], ["M9", 144.7, 397.6], ["M9", 187.9, 397.6], ["M9", 193.3, 397.6],
  ["M9", 36.7, 447.6], ["M9", 42.1, 447.6], ["M9", 47.5, 447.6], ["M9", 85.3, 447.6], ["M9", 90.7, 447.6], ["M9", 96.1, 447.6], ["M9", 139.3, 447.6], ["M9", 144.7, 447.6], ["M9", 187.9, 447.6], ["M9", 193.3, 447.6],
  ["M9", 36.7, 497.6], ["M9", 42.1, 497.6], ["M9", 47.5, 497.6], ["M9", 85.3, 497.6], ["M9", 90.7, 497.6], ["M9", 96.1, 497.6], ["M9", 139.3, 497.6], ["M9", 144.7, 497.6], ["M9", 187.9, 497.6], ["M9", 193.3, 497.6],
  ["M9", 36.7, 547.6], ["M9", 42.1, 547.6], ["M9", 47.5, 547.6], ["M9", 85.3, 547.6], ["M9", 90.7, 547.6], ["M9", 96.1, 547.6], ["M9", 139.3, 547.6], ["M9", 144.7, 547.6], ["M9", 187.9, 547.6], ["M9", 193.3, 547.6],
  ["M9", 36.7, 597.6], ["M9", 42.1, 597.6], ["M9", 47.5, 597.6], ["M9", 85.3, 597.6], ["M9", 90.7, 597.6], ["M9", 96.1, 597.6], ["M9", 139.3, 597.6], ["M9", 144.7, 597.6], ["M9", 187.9, 597.6], ["M9", 193.3, 597.6],
  ["M9", 36.7, 647.6], ["M9", 42.1, 647.6], ["M9", 47.5, 647.6], ["M9", 85.3, 647.6], ["M9", 90.7, 647.6], ["M9", 96.1, 647.6], ["M9", 139.3, 647.6], ["M9", 144.7, 647.6], ["M9", 187.9, 647.6], ["M9", 193.3, 647.6],
  ["M9", 36.7, 697.6], ["M9", 42.1, 697.6], ["M9", 47.5, 697.6], ["M9", 85.3, 697.6], ["M9", 90.7, 697.6], ["M9", 96.1, 697.6], ["M9", 139.3, 697.6], ["M9", 144.7, 697.6], ["M9", 187.9, 697.6], ["M9", 193.3, 697.6],
]

# PORT BUDGETS
# Scan ports carry nothing in func, so they get a small budget of their own.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Shift runs at 10 ns, and every port gets a quarter of it.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks and asynchronous resets take only the board's driver.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# PARTITION
[[macro]]
name = "ocm_bank"
lef = "build/ocm_bank/eco_views/ocm_bank.lef"
gds = "build/ocm_bank/eco/ocm_bank.gds"
lib = { slow = "build/ocm_bank/eco_views/ocm_bank_slow.lib", fast = "build/ocm_bank/eco_views/ocm_bank_fast.lib", typical = "build/ocm_bank/eco_views/ocm_bank_typical.lib" }
report = "build/signoff/ocm_bank/report.json"

# SRAM MODELS
# The kit's behavioural model ORs each write into the old word and starts at X.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ocm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocm_shift.sdc"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the control port answers OKAY or SLVERR only, never EXOKAY or DECERR, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
         "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
         "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "registers are word aligned, and no register has a writable bit above bit 20"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets are asynchronous board inputs, each into its own two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains are stitched after placement"

# SPARE CELLS
# Everything but the spares must be as the flow left it. The router's database can't be read by the sign-off's tools,
# so the start is its DEF. The placement compares logic cells only, so the fill and decap cells that made room need no
# entry.
[frozen]
start = "build/ocm/final/ocm.def"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "spare_*",  # the added groups, each flop a new register whose clock pin is tied low
]
reason = "the spare groups are new cells that drive no existing net, and their flops are registers on no clock"
