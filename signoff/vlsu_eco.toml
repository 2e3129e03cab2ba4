# The locked limits, and the [frozen] exceptions that the ECO stage lists (generated)
include = ["signoff/vlsu.limits.toml", "signoff/vlsu_eco.frozen.toml"]
design = "$source/design.json"
patience = 4

# The patched copy of the RTL and the bench; the bench check of release 1.1's arbiter
# names another copy
[vars]
source = "build/eco/src"

[files]
synth = "build/eco/synth/results/asap7/vlsu/base/1_2_yosys.v"
odb = "build/eco/final/vlsu.odb"
gds = "build/eco/final/vlsu.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "vlsu_slice"
lef = "build/slice/abstract/vlsu_slice.lef"
gds = "build/slice/final/vlsu_slice.gds"
lib = { slow = "build/slice/abstract/vlsu_slice_slow.lib", typical = "build/slice/abstract/vlsu_slice_typical.lib", fast = "build/slice/abstract/vlsu_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vlsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "bits of the command packet that no kind uses: the interface description (Command link) says unused bits are ignored; a configuration value keeps 13 bits, and the widest configuration register has 5"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "a scan input drives only a chain's first scan data pin, inside the slice for these; with scan_en held at 0 in mission mode no flop selects it, which the slice's timing view does not show at the top, so the mission SDC gives the scan inputs a false path; the shift mode times them as synchronous inputs"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "vlsu_addr_gen"
text = ["increment <= load_wrap ? load_wrap_increment"]
reason = "a generator would load a wrap increment only for a first element index of 62 or 63, but the start index is the rotation, which is 0 in the arbitrated mode and at most 14 in family 5, the only cases with one-sequence blocks"

# ECO
# The routed release 1.1 top is the start. Only the eight arbiters change: their old
# logic goes, their new logic and flops are placed in their stations, and the new flops
# join the scan chains and the stations' clock leaves. The exceptions, in
# signoff/vlsu_eco.frozen.toml, name each removed cell and each new flop.
[frozen]
start = "build/top/final/vlsu.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 replaces the section arbiters' logic as an ECO: the cells of their old fan-in cones are removed, and their 60 new flops an arbiter are added as clock sinks; every other cell, clock cell and sink stays where release 1.1 put it"

[[goal]]
figure = "bench_max_refusals"
max = 7

[power]
# Written by flow/top/power_sources.py from the power grid stage's 128 pads a net
sources.VDD = [
  ["M9", 15.8, 9.03],
  ["M9", 15.8, 13.23],
  ["M9", 15.8, 17.43],
  ["M9", 15.8, 53.31],
  ["M9", 15.8, 57.51],
  ["M9", 15.8, 61.71],
  ["M9", 15.8, 101.91],
  ["M9", 15.8, 106.11],
  ["M9", 15.8, 110.31],
  ["M9", 15.8, 146.19],
  ["M9", 15.8, 150.39],
  ["M9", 15.8, 154.59],
  ["M9", 15.8, 194.79],
  ["M9", 15.8, 198.99],
  ["M9", 15.8, 203.19],
  ["M9", 15.8, 239.07],
  ["M9", 15.8, 243.27],
  ["M9", 15.8, 247.47],
  ["M9", 15.8, 287.67],
  ["M9", 15.8, 291.87],
  ["M9", 15.8, 296.07],
  ["M9", 15.8, 331.95],
  ["M9", 15.8, 336.15],
  ["M9", 15.8, 340.35],
  ["M9", 37.4, 9.03],
  ["M9", 37.4, 13.23],
  ["M9", 37.4, 17.43],
  ["M9", 37.4, 53.31],
  ["M9", 37.4, 57.51],
  ["M9", 37.4, 61.71],
  ["M9", 37.4, 101.91],
  ["M9", 37.4, 106.11],
  ["M9", 37.4, 110.31],
  ["M9", 37.4, 146.19],
  ["M9", 37.4, 150.39],
  ["M9", 37.4, 154.59],
  ["M9", 37.4, 194.79],
  ["M9", 37.4, 198.99],
  ["M9", 37.4, 203.19],
  ["M9", 37.4, 239.07],
  ["M9", 37.4, 243.27],
  ["M9", 37.4, 247.47],
  ["M9", 37.4, 287.67],
  ["M9", 37.4, 291.87],
  ["M9", 37.4, 296.07],
  ["M9", 37.4, 331.95],
  ["M9", 37.4, 336.15],
  ["M9", 37.4, 340.35],
  ["M9", 59.0, 9.03],
  ["M9", 59.0, 13.23],
  ["M9", 59.0, 17.43],
  ["M9", 59.0, 53.31],
  ["M9", 59.0, 57.51],
  ["M9", 59.0, 61.71],
  ["M9", 59.0, 101.91],
  ["M9", 59.0, 106.11],
  ["M9", 59.0, 110.31],
  ["M9", 59.0, 146.19],
  ["M9", 59.0, 150.39],
  ["M9", 59.0, 154.59],
  ["M9", 59.0, 194.79],
  ["M9", 59.0, 198.99],
  ["M9", 59.0, 203.19],
  ["M9", 59.0, 239.07],
  ["M9", 59.0, 243.27],
  ["M9", 59.0, 247.47],
  ["M9", 59.0, 287.67],
  ["M9", 59.0, 291.87],
  ["M9", 59.0, 296.07],
  ["M9", 59.0, 331.95],
  ["M9", 59.0, 336.15],
  ["M9", 59.0, 340.35],
  ["M9", 80.6, 9.03],
  ["M9", 80.6, 13.23],
  ["M9", 80.6, 17.43],
  ["M9", 80.6, 53.31],
  ["M9", 80.6, 57.51],
  ["M9", 80.6, 61.71],
  ["M9", 80.6, 101.91],
  ["M9", 80.6, 106.11],
  ["M9", 80.6, 110.31],
  ["M9", 80.6, 146.19],
  ["M9", 80.6, 150.39],
  ["M9", 80.6, 154.59],
  ["M9", 80.6, 194.79],
  ["M9", 80.6, 198.99],
  ["M9", 80.6, 203.19],
  ["M9", 80.6, 239.07],
  ["M9", 80.6, 243.27],
  ["M9", 80.6, 247.47],
  ["M9", 80.6, 287.67],
  ["M9", 80.6, 291.87],
  ["M9", 80.6, 296.07],
  ["M9", 80.6, 331.95],
  ["M9", 80.6, 336.15],
  ["M9", 80.6, 340.35],
  ["M9", 102.2, 9.03],
  ["M9", 102.2, 13.23],
  ["M9", 102.2, 17.43],
  ["M9", 102.2, 53.31],
  ["M9", 102.2, 57.51],
  ["M9", 102.2, 61.71],
  ["M9", 102.2, 101.91],
  ["M9", 102.2, 106.11],
  ["M9", 102.2, 110.31],
  ["M9", 102.2, 146.19],
  ["M9", 102.2, 150.39],
  ["M9", 102.2, 154.59],
  ["M9", 102.2, 194.79],
  ["M9", 102.2, 198.99],
  ["M9", 102.2, 203.19],
  ["M9", 102.2, 239.07],
  ["M9", 102.2, 243.27],
  ["M9", 102.2, 247.47],
  ["M9", 102.2, 287.67],
  ["M9", 102.2, 291.87],
  ["M9", 102.2, 296.07],
  ["M9", 102.2, 331.95],
  ["M9", 102.2, 336.15],
  ["M9", 102.2, 340.35],
  ["M9", 123.8, 9.03],
  ["M9", 123.8, 13.23],
  ["M9", 123.8, 17.43],
  ["M9", 123.8, 53.31],
  ["M9", 123.8, 57.51],
  ["M9", 123.8, 61.71],
  ["M9", 123.8, 101.91],
  ["M9", 123.8, 106.11],
  ["M9", 123.8, 110.31],
  ["M9", 123.8, 146.19],
  ["M9", 123.8, 150.39],
  ["M9", 123.8, 154.59],
  ["M9", 123.8, 194.79],
  ["M9", 123.8, 198.99],
  ["M9", 123.8, 203.19],
  ["M9", 123.8, 239.07],
  ["M9", 123.8, 243.27],
  ["M9", 123.8, 247.47],
  ["M9", 123.8, 287.67],
  ["M9", 123.8, 291.87],
  ["M9", 123.8, 296.07],
  ["M9", 123.8, 331.95],
  ["M9", 123.8, 336.15],
  ["M9", 123.8, 340.35],
  ["M9", 145.4, 9.03],
  ["M9", 145.4, 13.23],
  ["M9", 145.4, 17.43],
  ["M9", 145.4, 53.31],
  ["M9", 145.4, 57.51],
  ["M9", 145.4, 61.71],
  ["M9", 145.4, 101.91],
  ["M9", 145.4, 106.11],
  ["M9", 145.4, 110.31],
  ["M9", 145.4, 146.19],
  ["M9", 145.4, 150.39],
  ["M9", 145.4, 154.59],
  ["M9", 145.4, 194.79],
  ["M9", 145.4, 198.99],
  ["M9", 145.4, 203.19],
  ["M9", 145.4, 239.07],
  ["M9", 145.4, 243.27],
  ["M9", 145.4, 247.47],
  ["M9", 145.4, 287.67],
  ["M9", 145.4, 291.87],
  ["M9", 145.4, 296.07],
  ["M9", 145.4, 331.95],
  ["M9", 145.4, 336.15],
  ["M9", 145.4, 340.35],
  ["M9", 167.0, 9.03],
  ["M9", 167.0, 13.23],
  ["M9", 167.0, 17.43],
  ["M9", 167.0, 53.31],
  ["M9", 167.0, 57.51],
  ["M9", 167.0, 61.71],
  ["M9", 167.0, 101.91],
  ["M9", 167.0, 106.11],
  ["M9", 167.0, 110.31],
  ["M9", 167.0, 146.19],
  ["M9", 167.0, 150.39],
  ["M9", 167.0, 154.59],
  ["M9", 167.0, 194.79],
  ["M9", 167.0, 198.99],
  ["M9", 167.0, 203.19],
  ["M9", 167.0, 239.07],
  ["M9", 167.0, 243.27],
  ["M9", 167.0, 247.47],
  ["M9", 167.0, 287.67],
  ["M9", 167.0, 291.87],
  ["M9", 167.0, 296.07],
  ["M9", 167.0, 331.95],
  ["M9", 167.0, 336.15],
  ["M9", 167.0, 340.35],
  ["M9", 188.6, 9.03],
  ["M9", 188.6, 13.23],
  ["M9", 188.6, 17.43],
  ["M9", 188.6, 53.31],
  ["M9", 188.6, 57.51],
  ["M9", 188.6, 61.71],
  ["M9", 188.6, 101.91],
  ["M9", 188.6, 106.11],
  ["M9", 188.6, 110.31],
  ["M9", 188.6, 146.19],
  ["M9", 188.6, 150.39],
  ["M9", 188.6, 154.59],
  ["M9", 188.6, 194.79],
  ["M9", 188.6, 198.99],
  ["M9", 188.6, 203.19],
  ["M9", 188.6, 239.07],
  ["M9", 188.6, 243.27],
  ["M9", 188.6, 247.47],
  ["M9", 188.6, 287.67],
  ["M9", 188.6, 291.87],
  ["M9", 188.6, 296.07],
  ["M9", 188.6, 331.95],
  ["M9", 188.6, 336.15],
  ["M9", 188.6, 340.35],
  ["M9", 210.2, 9.03],
  ["M9", 210.2, 13.23],
  ["M9", 210.2, 17.43],
  ["M9", 210.2, 53.31],
  ["M9", 210.2, 57.51],
  ["M9", 210.2, 61.71],
  ["M9", 210.2, 101.91],
  ["M9", 210.2, 106.11],
  ["M9", 210.2, 110.31],
  ["M9", 210.2, 146.19],
  ["M9", 210.2, 150.39],
  ["M9", 210.2, 154.59],
  ["M9", 210.2, 194.79],
  ["M9", 210.2, 198.99],
  ["M9", 210.2, 203.19],
  ["M9", 210.2, 239.07],
  ["M9", 210.2, 243.27],
  ["M9", 210.2, 247.47],
  ["M9", 210.2, 287.67],
  ["M9", 210.2, 291.87],
  ["M9", 210.2, 296.07],
  ["M9", 210.2, 331.95],
  ["M9", 210.2, 336.15],
  ["M9", 210.2, 340.35],
  ["M9", 231.8, 9.03],
  ["M9", 231.8, 13.23],
  ["M9", 231.8, 17.43],
  ["M9", 231.8, 53.31],
  ["M9", 231.8, 57.51],
  ["M9", 231.8, 61.71],
  ["M9", 231.8, 101.91],
  ["M9", 231.8, 106.11],
  ["M9", 231.8, 110.31],
  ["M9", 231.8, 146.19],
  ["M9", 231.8, 150.39],
  ["M9", 231.8, 154.59],
  ["M9", 231.8, 194.79],
  ["M9", 231.8, 198.99],
  ["M9", 231.8, 203.19],
  ["M9", 231.8, 239.07],
  ["M9", 231.8, 243.27],
  ["M9", 231.8, 247.47],
  ["M9", 231.8, 287.67],
  ["M9", 231.8, 291.87],
  ["M9", 231.8, 296.07],
  ["M9", 231.8, 331.95],
  ["M9", 231.8, 336.15],
  ["M9", 231.8, 340.35],
  ["M9", 253.4, 9.03],
  ["M9", 253.4, 13.23],
  ["M9", 253.4, 17.43],
  ["M9", 253.4, 53.31],
  ["M9", 253.4, 57.51],
  ["M9", 253.4, 61.71],
  ["M9", 253.4, 101.91],
  ["M9", 253.4, 106.11],
  ["M9", 253.4, 110.31],
  ["M9", 253.4, 146.19],
  ["M9", 253.4, 150.39],
  ["M9", 253.4, 154.59],
  ["M9", 253.4, 194.79],
  ["M9", 253.4, 198.99],
  ["M9", 253.4, 203.19],
  ["M9", 253.4, 239.07],
  ["M9", 253.4, 243.27],
  ["M9", 253.4, 247.47],
  ["M9", 253.4, 287.67],
  ["M9", 253.4, 291.87],
  ["M9", 253.4, 296.07],
  ["M9", 253.4, 331.95],
  ["M9", 253.4, 336.15],
  ["M9", 253.4, 340.35],
  ["M9", 275.0, 9.03],
  ["M9", 275.0, 13.23],
  ["M9", 275.0, 17.43],
  ["M9", 275.0, 53.31],
  ["M9", 275.0, 57.51],
  ["M9", 275.0, 61.71],
  ["M9", 275.0, 101.91],
  ["M9", 275.0, 106.11],
  ["M9", 275.0, 110.31],
  ["M9", 275.0, 146.19],
  ["M9", 275.0, 150.39],
  ["M9", 275.0, 154.59],
  ["M9", 275.0, 194.79],
  ["M9", 275.0, 198.99],
  ["M9", 275.0, 203.19],
  ["M9", 275.0, 239.07],
  ["M9", 275.0, 243.27],
  ["M9", 275.0, 247.47],
  ["M9", 275.0, 287.67],
  ["M9", 275.0, 291.87],
  ["M9", 275.0, 296.07],
  ["M9", 275.0, 331.95],
  ["M9", 275.0, 336.15],
  ["M9", 275.0, 340.35],
  ["M9", 296.6, 9.03],
  ["M9", 296.6, 13.23],
  ["M9", 296.6, 17.43],
  ["M9", 296.6, 53.31],
  ["M9", 296.6, 57.51],
  ["M9", 296.6, 61.71],
  ["M9", 296.6, 101.91],
  ["M9", 296.6, 106.11],
  ["M9", 296.6, 110.31],
  ["M9", 296.6, 146.19],
  ["M9", 296.6, 150.39],
  ["M9", 296.6, 154.59],
  ["M9", 296.6, 194.79],
  ["M9", 296.6, 198.99],
  ["M9", 296.6, 203.19],
  ["M9", 296.6, 239.07],
  ["M9", 296.6, 243.27],
  ["M9", 296.6, 247.47],
  ["M9", 296.6, 287.67],
  ["M9", 296.6, 291.87],
  ["M9", 296.6, 296.07],
  ["M9", 296.6, 331.95],
  ["M9", 296.6, 336.15],
  ["M9", 296.6, 340.35],
  ["M9", 318.2, 9.03],
  ["M9", 318.2, 13.23],
  ["M9", 318.2, 17.43],
  ["M9", 318.2, 53.31],
  ["M9", 318.2, 57.51],
  ["M9", 318.2, 61.71],
  ["M9", 318.2, 101.91],
  ["M9", 318.2, 106.11],
  ["M9", 318.2, 110.31],
  ["M9", 318.2, 146.19],
  ["M9", 318.2, 150.39],
  ["M9", 318.2, 154.59],
  ["M9", 318.2, 194.79],
  ["M9", 318.2, 198.99],
  ["M9", 318.2, 203.19],
  ["M9", 318.2, 239.07],
  ["M9", 318.2, 243.27],
  ["M9", 318.2, 247.47],
  ["M9", 318.2, 287.67],
  ["M9", 318.2, 291.87],
  ["M9", 318.2, 296.07],
  ["M9", 318.2, 331.95],
  ["M9", 318.2, 336.15],
  ["M9", 318.2, 340.35],
  ["M9", 339.8, 9.03],
  ["M9", 339.8, 13.23],
  ["M9", 339.8, 17.43],
  ["M9", 339.8, 53.31],
  ["M9", 339.8, 57.51],
  ["M9", 339.8, 61.71],
  ["M9", 339.8, 101.91],
  ["M9", 339.8, 106.11],
  ["M9", 339.8, 110.31],
  ["M9", 339.8, 146.19],
  ["M9", 339.8, 150.39],
  ["M9", 339.8, 154.59],
  ["M9", 339.8, 194.79],
  ["M9", 339.8, 198.99],
  ["M9", 339.8, 203.19],
  ["M9", 339.8, 239.07],
  ["M9", 339.8, 243.27],
  ["M9", 339.8, 247.47],
  ["M9", 339.8, 287.67],
  ["M9", 339.8, 291.87],
  ["M9", 339.8, 296.07],
  ["M9", 339.8, 331.95],
  ["M9", 339.8, 336.15],
  ["M9", 339.8, 340.35],
]
sources.VSS = [
  ["M9", 5.0, 31.17],
  ["M9", 5.0, 35.37],
  ["M9", 5.0, 39.57],
  ["M9", 5.0, 75.45],
  ["M9", 5.0, 79.65],
  ["M9", 5.0, 83.85],
  ["M9", 5.0, 124.05],
  ["M9", 5.0, 128.25],
  ["M9", 5.0, 132.45],
  ["M9", 5.0, 168.33],
  ["M9", 5.0, 172.53],
  ["M9", 5.0, 176.73],
  ["M9", 5.0, 216.93],
  ["M9", 5.0, 221.13],
  ["M9", 5.0, 225.33],
  ["M9", 5.0, 261.21],
  ["M9", 5.0, 265.41],
  ["M9", 5.0, 269.61],
  ["M9", 5.0, 309.81],
  ["M9", 5.0, 314.01],
  ["M9", 5.0, 318.21],
  ["M9", 5.0, 354.09],
  ["M9", 5.0, 358.29],
  ["M9", 5.0, 362.49],
  ["M9", 26.6, 31.17],
  ["M9", 26.6, 35.37],
  ["M9", 26.6, 39.57],
  ["M9", 26.6, 75.45],
  ["M9", 26.6, 79.65],
  ["M9", 26.6, 83.85],
  ["M9", 26.6, 124.05],
  ["M9", 26.6, 128.25],
  ["M9", 26.6, 132.45],
  ["M9", 26.6, 168.33],
  ["M9", 26.6, 172.53],
  ["M9", 26.6, 176.73],
  ["M9", 26.6, 216.93],
  ["M9", 26.6, 221.13],
  ["M9", 26.6, 225.33],
  ["M9", 26.6, 261.21],
  ["M9", 26.6, 265.41],
  ["M9", 26.6, 269.61],
  ["M9", 26.6, 309.81],
  ["M9", 26.6, 314.01],
  ["M9", 26.6, 318.21],
  ["M9", 26.6, 354.09],
  ["M9", 26.6, 358.29],
  ["M9", 26.6, 362.49],
  ["M9", 48.2, 31.17],
  ["M9", 48.2, 35.37],
  ["M9", 48.2, 39.57],
  ["M9", 48.2, 75.45],
  ["M9", 48.2, 79.65],
  ["M9", 48.2, 83.85],
  ["M9", 48.2, 124.05],
  ["M9", 48.2, 128.25],
  ["M9", 48.2, 132.45],
  ["M9", 48.2, 168.33],
  ["M9", 48.2, 172.53],
  ["M9", 48.2, 176.73],
  ["M9", 48.2, 216.93],
  ["M9", 48.2, 221.13],
  ["M9", 48.2, 225.33],
  ["M9", 48.2, 261.21],
  ["M9", 48.2, 265.41],
  ["M9", 48.2, 269.61],
  ["M9", 48.2, 309.81],
  ["M9", 48.2, 314.01],
  ["M9", 48.2, 318.21],
  ["M9", 48.2, 354.09],
  ["M9", 48.2, 358.29],
  ["M9", 48.2, 362.49],
  ["M9", 69.8, 31.17],
  ["M9", 69.8, 35.37],
  ["M9", 69.8, 39.57],
  ["M9", 69.8, 75.45],
  ["M9", 69.8, 79.65],
  ["M9", 69.8, 83.85],
  ["M9", 69.8, 124.05],
  ["M9", 69.8, 128.25],
  ["M9", 69.8, 132.45],
  ["M9", 69.8, 168.33],
  ["M9", 69.8, 172.53],
  ["M9", 69.8, 176.73],
  ["M9", 69.8, 216.93],
  ["M9", 69.8, 221.13],
  ["M9", 69.8, 225.33],
  ["M9", 69.8, 261.21],
  ["M9", 69.8, 265.41],
  ["M9", 69.8, 269.61],
  ["M9", 69.8, 309.81],
  ["M9", 69.8, 314.01],
  ["M9", 69.8, 318.21],
  ["M9", 69.8, 354.09],
  ["M9", 69.8, 358.29],
  ["M9", 69.8, 362.49],
  ["M9", 91.4, 31.17],
  ["M9", 91.4, 35.37],
  ["M9", 91.4, 39.57],
  ["M9", 91.4, 75.45],
  ["M9", 91.4, 79.65],
  ["M9", 91.4, 83.85],
  ["M9", 91.4, 124.05],
  ["M9", 91.4, 128.25],
  ["M9", 91.4, 132.45],
  ["M9", 91.4, 168.33],
  ["M9", 91.4, 172.53],
  ["M9", 91.4, 176.73],
  ["M9", 91.4, 216.93],
  ["M9", 91.4, 221.13],
  ["M9", 91.4, 225.33],
  ["M9", 91.4, 261.21],
  ["M9", 91.4, 265.41],
  ["M9", 91.4, 269.61],
  ["M9", 91.4, 309.81],
  ["M9", 91.4, 314.01],
  ["M9", 91.4, 318.21],
  ["M9", 91.4, 354.09],
  ["M9", 91.4, 358.29],
  ["M9", 91.4, 362.49],
  ["M9", 113.0, 31.17],
  ["M9", 113.0, 35.37],
  ["M9", 113.0, 39.57],
  ["M9", 113.0, 75.45],
  ["M9", 113.0, 79.65],
  ["M9", 113.0, 83.85],
  ["M9", 113.0, 124.05],
  ["M9", 113.0, 128.25],
  ["M9", 113.0, 132.45],
  ["M9", 113.0, 168.33],
  ["M9", 113.0, 172.53],
  ["M9", 113.0, 176.73],
  ["M9", 113.0, 216.93],
  ["M9", 113.0, 221.13],
  ["M9", 113.0, 225.33],
  ["M9", 113.0, 261.21],
  ["M9", 113.0, 265.41],
  ["M9", 113.0, 269.61],
  ["M9", 113.0, 309.81],
  ["M9", 113.0, 314.01],
  ["M9", 113.0, 318.21],
  ["M9", 113.0, 354.09],
  ["M9", 113.0, 358.29],
  ["M9", 113.0, 362.49],
  ["M9", 134.6, 31.17],
  ["M9", 134.6, 35.37],
  ["M9", 134.6, 39.57],
  ["M9", 134.6, 75.45],
  ["M9", 134.6, 79.65],
  ["M9", 134.6, 83.85],
  ["M9", 134.6, 124.05],
  ["M9", 134.6, 128.25],
  ["M9", 134.6, 132.45],
  ["M9", 134.6, 168.33],
  ["M9", 134.6, 172.53],
  ["M9", 134.6, 176.73],
  ["M9", 134.6, 216.93],
  ["M9", 134.6, 221.13],
  ["M9", 134.6, 225.33],
  ["M9", 134.6, 261.21],
  ["M9", 134.6, 265.41],
  ["M9", 134.6, 269.61],
  ["M9", 134.6, 309.81],
  ["M9", 134.6, 314.01],
  ["M9", 134.6, 318.21],
  ["M9", 134.6, 354.09],
  ["M9", 134.6, 358.29],
  ["M9", 134.6, 362.49],
  ["M9", 156.2, 31.17],
  ["M9", 156.2, 35.37],
  ["M9", 156.2, 39.57],
  ["M9", 156.2, 75.45],
  ["M9", 156.2, 79.65],
  ["M9", 156.2, 83.85],
  ["M9", 156.2, 124.05],
  ["M9", 156.2, 128.25],
  ["M9", 156.2, 132.45],
  ["M9", 156.2, 168.33],
  ["M9", 156.2, 172.53],
  ["M9", 156.2, 176.73],
  ["M9", 156.2, 216.93],
  ["M9", 156.2, 221.13],
  ["M9", 156.2, 225.33],
  ["M9", 156.2, 261.21],
  ["M9", 156.2, 265.41],
  ["M9", 156.2, 269.61],
  ["M9", 156.2, 309.81],
  ["M9", 156.2, 314.01],
  ["M9", 156.2, 318.21],
  ["M9", 156.2, 354.09],
  ["M9", 156.2, 358.29],
  ["M9", 156.2, 362.49],
  ["M9", 177.8, 31.17],
  ["M9", 177.8, 35.37],
  ["M9", 177.8, 39.57],
  ["M9", 177.8, 75.45],
  ["M9", 177.8, 79.65],
  ["M9", 177.8, 83.85],
  ["M9", 177.8, 124.05],
  ["M9", 177.8, 128.25],
  ["M9", 177.8, 132.45],
  ["M9", 177.8, 168.33],
  ["M9", 177.8, 172.53],
  ["M9", 177.8, 176.73],
  ["M9", 177.8, 216.93],
  ["M9", 177.8, 221.13],
  ["M9", 177.8, 225.33],
  ["M9", 177.8, 261.21],
  ["M9", 177.8, 265.41],
  ["M9", 177.8, 269.61],
  ["M9", 177.8, 309.81],
  ["M9", 177.8, 314.01],
  ["M9", 177.8, 318.21],
  ["M9", 177.8, 354.09],
  ["M9", 177.8, 358.29],
  ["M9", 177.8, 362.49],
  ["M9", 199.4, 31.17],
  ["M9", 199.4, 35.37],
  ["M9", 199.4, 39.57],
  ["M9", 199.4, 75.45],
  ["M9", 199.4, 79.65],
  ["M9", 199.4, 83.85],
  ["M9", 199.4, 124.05],
  ["M9", 199.4, 128.25],
  ["M9", 199.4, 132.45],
  ["M9", 199.4, 168.33],
  ["M9", 199.4, 172.53],
  ["M9", 199.4, 176.73],
  ["M9", 199.4, 216.93],
  ["M9", 199.4, 221.13],
  ["M9", 199.4, 225.33],
  ["M9", 199.4, 261.21],
  ["M9", 199.4, 265.41],
  ["M9", 199.4, 269.61],
  ["M9", 199.4, 309.81],
  ["M9", 199.4, 314.01],
  ["M9", 199.4, 318.21],
  ["M9", 199.4, 354.09],
  ["M9", 199.4, 358.29],
  ["M9", 199.4, 362.49],
  ["M9", 221.0, 31.17],
  ["M9", 221.0, 35.37],
  ["M9", 221.0, 39.57],
  ["M9", 221.0, 75.45],
  ["M9", 221.0, 79.65],
  ["M9", 221.0, 83.85],
  ["M9", 221.0, 124.05],
  ["M9", 221.0, 128.25],
  ["M9", 221.0, 132.45],
  ["M9", 221.0, 168.33],
  ["M9", 221.0, 172.53],
  ["M9", 221.0, 176.73],
  ["M9", 221.0, 216.93],
  ["M9", 221.0, 221.13],
  ["M9", 221.0, 225.33],
  ["M9", 221.0, 261.21],
  ["M9", 221.0, 265.41],
  ["M9", 221.0, 269.61],
  ["M9", 221.0, 309.81],
  ["M9", 221.0, 314.01],
  ["M9", 221.0, 318.21],
  ["M9", 221.0, 354.09],
  ["M9", 221.0, 358.29],
  ["M9", 221.0, 362.49],
  ["M9", 242.6, 31.17],
  ["M9", 242.6, 35.37],
  ["M9", 242.6, 39.57],
  ["M9", 242.6, 75.45],
  ["M9", 242.6, 79.65],
  ["M9", 242.6, 83.85],
  ["M9", 242.6, 124.05],
  ["M9", 242.6, 128.25],
  ["M9", 242.6, 132.45],
  ["M9", 242.6, 168.33],
  ["M9", 242.6, 172.53],
  ["M9", 242.6, 176.73],
  ["M9", 242.6, 216.93],
  ["M9", 242.6, 221.13],
  ["M9", 242.6, 225.33],
  ["M9", 242.6, 261.21],
  ["M9", 242.6, 265.41],
  ["M9", 242.6, 269.61],
  ["M9", 242.6, 309.81],
  ["M9", 242.6, 314.01],
  ["M9", 242.6, 318.21],
  ["M9", 242.6, 354.09],
  ["M9", 242.6, 358.29],
  ["M9", 242.6, 362.49],
  ["M9", 264.2, 31.17],
  ["M9", 264.2, 35.37],
  ["M9", 264.2, 39.57],
  ["M9", 264.2, 75.45],
  ["M9", 264.2, 79.65],
  ["M9", 264.2, 83.85],
  ["M9", 264.2, 124.05],
  ["M9", 264.2, 128.25],
  ["M9", 264.2, 132.45],
  ["M9", 264.2, 168.33],
  ["M9", 264.2, 172.53],
  ["M9", 264.2, 176.73],
  ["M9", 264.2, 216.93],
  ["M9", 264.2, 221.13],
  ["M9", 264.2, 225.33],
  ["M9", 264.2, 261.21],
  ["M9", 264.2, 265.41],
  ["M9", 264.2, 269.61],
  ["M9", 264.2, 309.81],
  ["M9", 264.2, 314.01],
  ["M9", 264.2, 318.21],
  ["M9", 264.2, 354.09],
  ["M9", 264.2, 358.29],
  ["M9", 264.2, 362.49],
  ["M9", 285.8, 31.17],
  ["M9", 285.8, 35.37],
  ["M9", 285.8, 39.57],
  ["M9", 285.8, 75.45],
  ["M9", 285.8, 79.65],
  ["M9", 285.8, 83.85],
  ["M9", 285.8, 124.05],
  ["M9", 285.8, 128.25],
  ["M9", 285.8, 132.45],
  ["M9", 285.8, 168.33],
  ["M9", 285.8, 172.53],
  ["M9", 285.8, 176.73],
  ["M9", 285.8, 216.93],
  ["M9", 285.8, 221.13],
  ["M9", 285.8, 225.33],
  ["M9", 285.8, 261.21],
  ["M9", 285.8, 265.41],
  ["M9", 285.8, 269.61],
  ["M9", 285.8, 309.81],
  ["M9", 285.8, 314.01],
  ["M9", 285.8, 318.21],
  ["M9", 285.8, 354.09],
  ["M9", 285.8, 358.29],
  ["M9", 285.8, 362.49],
  ["M9", 307.4, 31.17],
  ["M9", 307.4, 35.37],
  ["M9", 307.4, 39.57],
  ["M9", 307.4, 75.45],
  ["M9", 307.4, 79.65],
  ["M9", 307.4, 83.85],
  ["M9", 307.4, 124.05],
  ["M9", 307.4, 128.25],
  ["M9", 307.4, 132.45],
  ["M9", 307.4, 168.33],
  ["M9", 307.4, 172.53],
  ["M9", 307.4, 176.73],
  ["M9", 307.4, 216.93],
  ["M9", 307.4, 221.13],
  ["M9", 307.4, 225.33],
  ["M9", 307.4, 261.21],
  ["M9", 307.4, 265.41],
  ["M9", 307.4, 269.61],
  ["M9", 307.4, 309.81],
  ["M9", 307.4, 314.01],
  ["M9", 307.4, 318.21],
  ["M9", 307.4, 354.09],
  ["M9", 307.4, 358.29],
  ["M9", 307.4, 362.49],
  ["M9", 329.0, 31.17],
  ["M9", 329.0, 35.37],
  ["M9", 329.0, 39.57],
  ["M9", 329.0, 75.45],
  ["M9", 329.0, 79.65],
  ["M9", 329.0, 83.85],
  ["M9", 329.0, 124.05],
  ["M9", 329.0, 128.25],
  ["M9", 329.0, 132.45],
  ["M9", 329.0, 168.33],
  ["M9", 329.0, 172.53],
  ["M9", 329.0, 176.73],
  ["M9", 329.0, 216.93],
  ["M9", 329.0, 221.13],
  ["M9", 329.0, 225.33],
  ["M9", 329.0, 261.21],
  ["M9", 329.0, 265.41],
  ["M9", 329.0, 269.61],
  ["M9", 329.0, 309.81],
  ["M9", 329.0, 314.01],
  ["M9", 329.0, 318.21],
  ["M9", 329.0, 354.09],
  ["M9", 329.0, 358.29],
  ["M9", 329.0, 362.49],
  ["M9", 350.6, 31.17],
  ["M9", 350.6, 35.37],
  ["M9", 350.6, 39.57],
  ["M9", 350.6, 75.45],
  ["M9", 350.6, 79.65],
  ["M9", 350.6, 83.85],
  ["M9", 350.6, 124.05],
  ["M9", 350.6, 128.25],
  ["M9", 350.6, 132.45],
  ["M9", 350.6, 168.33],
  ["M9", 350.6, 172.53],
  ["M9", 350.6, 176.73],
  ["M9", 350.6, 216.93],
  ["M9", 350.6, 221.13],
  ["M9", 350.6, 225.33],
  ["M9", 350.6, 261.21],
  ["M9", 350.6, 265.41],
  ["M9", 350.6, 269.61],
  ["M9", 350.6, 309.81],
  ["M9", 350.6, 314.01],
  ["M9", 350.6, 318.21],
  ["M9", 350.6, 354.09],
  ["M9", 350.6, 358.29],
  ["M9", 350.6, 362.49],
]
