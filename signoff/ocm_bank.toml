include = "signoff/ocm_bank.limits.toml"
design = "designs/ocm_bank.json"

# The layout is the routed partition with spare cells added by an ECO.
[files]
synth = "build/ocm_bank/synth/ocm_bank.v"
def = "build/ocm_bank/eco/ocm_bank.def"
gds = "build/ocm_bank/eco/ocm_bank.gds"

# SPARE CELLS
# Everything but the spares must be as the flow left it. The router's
# database can't be read by the sign-off's tools, so the start is its DEF.
# base_layers is not kept, because the spares and the fill around them are
# the base-layer change itself. The placement compares logic cells only, so
# the fill and decap cells that made room need no entry.
[frozen]
start = "build/ocm_bank/final/ocm_bank.def"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "spare_*",  # the added groups, each flop a new register whose clock pin is tied low
]
reason = "the spare groups are new cells that drive no existing net, and their flops are registers on no clock"

# PORT BUDGETS
# The specification's partition port budgets (Timing budgets, Partition ports).
[[timing.port]]
name = "*"
input_ns = [0.04, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SRAM MODELS
# The kit's behavioural model ORs each write into the old word and starts at X.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# PARTITION BENCH
# The top does not read the partition's rsp_valid, so its port contract after reset is checked by a bench of the
# partition alone, on the project's SRAM models.
[[extra_bench]]
top = "ocm_bank_tb"
files = ["tb/ocm_fault_pkg.sv", "tests/unit/ocm_bank_tb.sv"]
timescale = "1ns/1ps"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ocm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocm_bank_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains are stitched after placement"
