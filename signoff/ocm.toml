include = "signoff/ocm.limits.toml"
design = "design.json"

# The timing audit of the top searches from and to each of its 2,387 ports alone, before and after the path
# exceptions, at about 1 s a search in each mode (runs/top_timing_audit.rst), which takes over an hour.
patience = 6

# The layout is the routed top of release 1.1 with the ECO of release 1.2: the cones of the registers that COMMAND
# bit 2 changes, copied from the synthesis of the RTL of now, and the spare groups. The synthesis is that of now.
[files]
synth = "build/ocm/synth_eco/ocm.v"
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

# ECO
# Everything but the patch and the spares must be as release 1.1 left it. The router's database can't be read by
# the sign-off's tools, so the start is its DEF. The logic is not kept, since the patch changes it; the sign-off's
# equivalence and RTL checks judge it against the synthesis of now and the RTL.
[frozen]
start = "build/ocm/final/ocm.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  # The two registers that the change adds, each clocked from the leaf net of a register beside it.
  "u_error_log.clear_previous*",
  "u_regs.clear_command*",
  # The spare groups, whose flops are registers on no clock until a metal-only change uses them.
  "spare_*",
  # The gates of the old cones of the changed registers, which the patch leaves driving nothing, are removed.
  # BEGIN cells removed by the ECO, written by scripts/frozen_except.py
  "_23815_",
  "_23840_",
  "_24318_",
  "_24328_",
  "_24329_",
  "_24336_",
  "_24342_",
  "_24343_",
  "_24344_",
  "_24345_",
  "_24346_",
  "_24347_",
  "_24349_",
  "_24350_",
  "_24351_",
  "_24352_",
  "_24353_",
  "_24354_",
  "_24355_",
  "_24356_",
  "_24357_",
  "_24358_",
  "_24359_",
  "_24360_",
  "_24361_",
  "_24362_",
  "_24363_",
  "_24364_",
  "_24365_",
  "_24366_",
  "_24367_",
  "_24368_",
  "_24369_",
  "_24370_",
  "_24371_",
  "_24372_",
  "_24373_",
  "_24374_",
  "_24375_",
  "_24376_",
  "_24377_",
  "_24378_",
  "_24379_",
  "_24380_",
  "_24381_",
  "_24382_",
  "_24383_",
  "_24384_",
  "_24385_",
  "_24386_",
  "_24387_",
  "_24416_",
  "_24417_",
  "_24418_",
  "_24419_",
  "_24420_",
  "_24421_",
  "_24422_",
  "_24423_",
  "_24424_",
  "_24425_",
  "_24426_",
  "_24427_",
  "_24428_",
  "_24429_",
  "_24430_",
  "_24431_",
  "_24432_",
  "_24433_",
  "_24434_",
  "_24435_",
  "_24436_",
  "_24437_",
  "_24438_",
  "_24439_",
  "_24440_",
  "_24441_",
  "_24442_",
  "_24443_",
  "_24444_",
  "_24445_",
  "_24449_",
  "_24462_",
  "_24464_",
  "_24465_",
  "_24466_",
  "_24468_",
  "_24471_",
  "_24473_",
  "_24474_",
  "_24478_",
  "_24479_",
  "_24480_",
  "_24481_",
  "_24482_",
  "_24483_",
  "_24484_",
  "_24485_",
  "_24487_",
  "_24488_",
  "_24490_",
  "_24493_",
  "_24494_",
  "_24495_",
  "_24496_",
  "_24498_",
  "_24499_",
  "_24500_",
  "_24501_",
  "_24503_",
  "_24504_",
  "_24505_",
  "_24506_",
  "_24507_",
  "_24508_",
  "_24509_",
  "_24510_",
  "_24511_",
  "_24512_",
  "_24513_",
  "_24516_",
  "_24518_",
  "_24521_",
  "_24522_",
  "_24523_",
  "_24525_",
  "_24526_",
  "_24527_",
  "_24544_",
  "_24562_",
  "_24563_",
  "_24564_",
  "_24565_",
  "_24566_",
  "_24567_",
  "_24569_",
  "_24570_",
  "_24571_",
  "_24573_",
  "_24574_",
  "_24578_",
  "_24579_",
  "_24580_",
  "_24581_",
  "_24582_",
  "_24585_",
  "_24586_",
  "_24590_",
  "_24591_",
  "_24592_",
  "_24593_",
  "_24594_",
  "_24595_",
  "_24596_",
  "_24597_",
  "_24599_",
  "_24600_",
  "_24601_",
  "_24602_",
  "_24604_",
  "_24605_",
  "_24607_",
  "_24608_",
  "_24609_",
  "_24610_",
  "_24611_",
  "_24612_",
  "_24613_",
  "_24615_",
  "_24617_",
  "_24621_",
  "_24622_",
  "_24623_",
  "_24625_",
  "_24626_",
  "_24627_",
  "_24628_",
  "_24629_",
  "_24630_",
  "_24662_",
  "_24664_",
  "_24665_",
  "_24667_",
  "_24669_",
  "_24671_",
  "_24672_",
  "_24676_",
  "_24677_",
  "_24678_",
  "_24680_",
  "_24681_",
  "_24683_",
  "_24684_",
  "_24685_",
  "_24686_",
  "_24687_",
  "_24688_",
  "_24689_",
  "_24690_",
  "_24695_",
  "_24700_",
  "_24702_",
  "_24705_",
  "_24706_",
  "_24707_",
  "_24708_",
  "_24709_",
  "_24710_",
  "_24711_",
  "_24712_",
  "_24716_",
  "_24717_",
  "_24719_",
  "_24721_",
  "_24725_",
  "_24726_",
  "_24727_",
  "_24728_",
  "_24729_",
  "_24730_",
  "_24734_",
  "_24735_",
  "_24737_",
  "_24766_",
  "_24769_",
  "_24770_",
  "_24771_",
  "_24772_",
  "_24775_",
  "_24777_",
  "_24779_",
  "_24780_",
  "_24784_",
  "_24785_",
  "_24786_",
  "_24787_",
  "_24788_",
  "_24790_",
  "_24791_",
  "_24792_",
  "_24793_",
  "_24794_",
  "_24795_",
  "_24796_",
  "_24797_",
  "_24798_",
  "_24800_",
  "_24801_",
  "_24803_",
  "_24804_",
  "_24808_",
  "_24810_",
  "_24811_",
  "_24814_",
  "_24815_",
  "_24817_",
  "_24818_",
  "_24819_",
  "_24820_",
  "_24822_",
  "_24823_",
  "_24824_",
  "_24825_",
  "_24827_",
  "_24829_",
  "_24832_",
  "_24833_",
  "_24834_",
  "_24835_",
  "_24836_",
  "_24837_",
  "_24838_",
  "_24839_",
  "_24840_",
  "_33622_",
  "_33623_",
  "_33624_",
  "_33625_",
  "_33626_",
  "_33627_",
  "_33628_",
  "hold15498",
  "hold15503",
  "hold15507",
  "hold15663",
  "hold15667",
  "hold15674",
  "hold15716",
  "hold16003",
  "load_slew5603",
  "load_slew5605",
  "load_slew5606",
  "load_slew5608",
  "load_slew7982",
  "load_slew7984",
  "rebuffer12388",
  "rebuffer13464",
  "rebuffer13465",
  "remap11687",
  "remap11688",
  "remap11690",
  "remap11692",
  "remap11693",
  "remap11694",
  "remap11695",
  "remap11696",
  "remap11697",
  "remap11698",
  "remap11699",
  "remap11700",
  "remap11701",
  "remap13685",
  # END cells removed by the ECO
]
reason = "release 1.2 is an ECO on the routed top of release 1.1: the cones of the changed registers are replaced"
