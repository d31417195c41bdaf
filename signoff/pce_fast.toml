include = "signoff/pce_fast.limits.toml"
design = "signoff/pce_fast.design.json"
patience = 3

# The speed grade: release 1.4's RTL, synthesized and laid out afresh at 909 ps
[files]
synth = "build/fast/synth/synth.v"
def = "build/fast/layout/final.def"
gds = "build/fast/layout/final.gds"

# Drop-in check: the speed grade keeps release 1.2's outline, pins and supply straps, so that it replaces that
# layout in the chip unchanged. Everything below M8 is laid out afresh.
[frozen]
start = "build/eco/layout/final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "drop-in check of the 1.1 GHz speed grade against release 1.2's layout: outline, pins and M8 to M9 supply grid"

[[mode]]
name = "func"
sdc = ["constraints/pce_fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode scan_en and test_mode are 0"

# Ports that the specification leaves unused
[[allow]]
what = "constant_output"
names = ["cpl_data[31]", "cpl_data[46]", "cpl_data[47]"]
reason = "completion bit 31 is reserved as 0, and the status field's values 0 to 2 leave its two upper bits at 0"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1 and 0 are ignored"

[[allow]]
what = "unread_input"
names = [
    "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]",
    "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
    "axil_wstrb[2]", "axil_wstrb[3]"
]
reason = "no writable register field lies above bit 12, so the upper write data bits and their byte strobes are ignored"

# Clock and reset ports
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ctl_rst_n"
input_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ctl_clk"
driver = "BUFx2_ASAP7_75t_R"

# Scan ports, a fifth of the core clock's period outside in either mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.182]
output_ns = [0.0, 0.182]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Functional ports keep their budgets in shift
[[timing.port]]
name = "media_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wnotify_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Supply bumps
# The block is fed by micro-bumps in columns 43.2 um apart, six M9 strap pitches, with the VDD and VSS columns
# interleaved 18.4 and 24.8 um apart in turn, and rows 43.2 um apart. Each bump stands over one strap of its net and
# feeds it at three points along the 16 um under its pad.
[power]
sources.VDD = [
    ["M9", 6.28, 5.00], ["M9", 6.28, 11.00], ["M9", 6.28, 17.00],
    ["M9", 6.28, 48.20], ["M9", 6.28, 54.20], ["M9", 6.28, 60.20],
    ["M9", 6.28, 91.40], ["M9", 6.28, 97.40], ["M9", 6.28, 103.40],
    ["M9", 6.28, 134.60], ["M9", 6.28, 140.60], ["M9", 6.28, 146.60],
    ["M9", 49.48, 5.00], ["M9", 49.48, 11.00], ["M9", 49.48, 17.00],
    ["M9", 49.48, 48.20], ["M9", 49.48, 54.20], ["M9", 49.48, 60.20],
    ["M9", 49.48, 91.40], ["M9", 49.48, 97.40], ["M9", 49.48, 103.40],
    ["M9", 49.48, 134.60], ["M9", 49.48, 140.60], ["M9", 49.48, 146.60],
    ["M9", 92.68, 5.00], ["M9", 92.68, 11.00], ["M9", 92.68, 17.00],
    ["M9", 92.68, 48.20], ["M9", 92.68, 54.20], ["M9", 92.68, 60.20],
    ["M9", 92.68, 91.40], ["M9", 92.68, 97.40], ["M9", 92.68, 103.40],
    ["M9", 92.68, 134.60], ["M9", 92.68, 140.60], ["M9", 92.68, 146.60],
    ["M9", 135.88, 5.00], ["M9", 135.88, 11.00], ["M9", 135.88, 17.00],
    ["M9", 135.88, 48.20], ["M9", 135.88, 54.20], ["M9", 135.88, 60.20],
    ["M9", 135.88, 91.40], ["M9", 135.88, 97.40], ["M9", 135.88, 103.40],
    ["M9", 135.88, 134.60], ["M9", 135.88, 140.60], ["M9", 135.88, 146.60],
    ["M9", 179.08, 5.00], ["M9", 179.08, 11.00], ["M9", 179.08, 17.00],
    ["M9", 179.08, 48.20], ["M9", 179.08, 54.20], ["M9", 179.08, 60.20],
    ["M9", 179.08, 91.40], ["M9", 179.08, 97.40], ["M9", 179.08, 103.40],
    ["M9", 179.08, 134.60], ["M9", 179.08, 140.60], ["M9", 179.08, 146.60],
    ["M9", 222.28, 5.00], ["M9", 222.28, 11.00], ["M9", 222.28, 17.00],
    ["M9", 222.28, 48.20], ["M9", 222.28, 54.20], ["M9", 222.28, 60.20],
    ["M9", 222.28, 91.40], ["M9", 222.28, 97.40], ["M9", 222.28, 103.40],
    ["M9", 222.28, 134.60], ["M9", 222.28, 140.60], ["M9", 222.28, 146.60]
]
sources.VSS = [
    ["M9", 24.68, 5.00], ["M9", 24.68, 11.00], ["M9", 24.68, 17.00],
    ["M9", 24.68, 48.20], ["M9", 24.68, 54.20], ["M9", 24.68, 60.20],
    ["M9", 24.68, 91.40], ["M9", 24.68, 97.40], ["M9", 24.68, 103.40],
    ["M9", 24.68, 134.60], ["M9", 24.68, 140.60], ["M9", 24.68, 146.60],
    ["M9", 67.88, 5.00], ["M9", 67.88, 11.00], ["M9", 67.88, 17.00],
    ["M9", 67.88, 48.20], ["M9", 67.88, 54.20], ["M9", 67.88, 60.20],
    ["M9", 67.88, 91.40], ["M9", 67.88, 97.40], ["M9", 67.88, 103.40],
    ["M9", 67.88, 134.60], ["M9", 67.88, 140.60], ["M9", 67.88, 146.60],
    ["M9", 111.08, 5.00], ["M9", 111.08, 11.00], ["M9", 111.08, 17.00],
    ["M9", 111.08, 48.20], ["M9", 111.08, 54.20], ["M9", 111.08, 60.20],
    ["M9", 111.08, 91.40], ["M9", 111.08, 97.40], ["M9", 111.08, 103.40],
    ["M9", 111.08, 134.60], ["M9", 111.08, 140.60], ["M9", 111.08, 146.60],
    ["M9", 154.28, 5.00], ["M9", 154.28, 11.00], ["M9", 154.28, 17.00],
    ["M9", 154.28, 48.20], ["M9", 154.28, 54.20], ["M9", 154.28, 60.20],
    ["M9", 154.28, 91.40], ["M9", 154.28, 97.40], ["M9", 154.28, 103.40],
    ["M9", 154.28, 134.60], ["M9", 154.28, 140.60], ["M9", 154.28, 146.60],
    ["M9", 197.48, 5.00], ["M9", 197.48, 11.00], ["M9", 197.48, 17.00],
    ["M9", 197.48, 48.20], ["M9", 197.48, 54.20], ["M9", 197.48, 60.20],
    ["M9", 197.48, 91.40], ["M9", 197.48, 97.40], ["M9", 197.48, 103.40],
    ["M9", 197.48, 134.60], ["M9", 197.48, 140.60], ["M9", 197.48, 146.60],
    ["M9", 240.68, 5.00], ["M9", 240.68, 11.00], ["M9", 240.68, 17.00],
    ["M9", 240.68, 48.20], ["M9", 240.68, 54.20], ["M9", 240.68, 60.20],
    ["M9", 240.68, 91.40], ["M9", 240.68, 97.40], ["M9", 240.68, 103.40],
    ["M9", 240.68, 134.60], ["M9", 240.68, 140.60], ["M9", 240.68, 146.60]
]
