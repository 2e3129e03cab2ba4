include = "signoff/vlsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/results/asap7/vlsu/base/1_2_yosys.v"
odb = "build/top/final/vlsu.odb"
gds = "build/top/final/vlsu.gds"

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

[power]
# Written by flow/top/power_sources.py from the power grid stage's 128 pads a net
sources.VDD = [
  ["M9", 15.8, 8.76],
  ["M9", 15.8, 12.96],
  ["M9", 15.8, 17.16],
  ["M9", 15.8, 51.96],
  ["M9", 15.8, 56.16],
  ["M9", 15.8, 60.36],
  ["M9", 15.8, 99.48],
  ["M9", 15.8, 103.68],
  ["M9", 15.8, 107.88],
  ["M9", 15.8, 142.68],
  ["M9", 15.8, 146.88],
  ["M9", 15.8, 151.08],
  ["M9", 15.8, 190.2],
  ["M9", 15.8, 194.4],
  ["M9", 15.8, 198.6],
  ["M9", 15.8, 233.4],
  ["M9", 15.8, 237.6],
  ["M9", 15.8, 241.8],
  ["M9", 15.8, 280.92],
  ["M9", 15.8, 285.12],
  ["M9", 15.8, 289.32],
  ["M9", 15.8, 324.12],
  ["M9", 15.8, 328.32],
  ["M9", 15.8, 332.52],
  ["M9", 37.4, 8.76],
  ["M9", 37.4, 12.96],
  ["M9", 37.4, 17.16],
  ["M9", 37.4, 51.96],
  ["M9", 37.4, 56.16],
  ["M9", 37.4, 60.36],
  ["M9", 37.4, 99.48],
  ["M9", 37.4, 103.68],
  ["M9", 37.4, 107.88],
  ["M9", 37.4, 142.68],
  ["M9", 37.4, 146.88],
  ["M9", 37.4, 151.08],
  ["M9", 37.4, 190.2],
  ["M9", 37.4, 194.4],
  ["M9", 37.4, 198.6],
  ["M9", 37.4, 233.4],
  ["M9", 37.4, 237.6],
  ["M9", 37.4, 241.8],
  ["M9", 37.4, 280.92],
  ["M9", 37.4, 285.12],
  ["M9", 37.4, 289.32],
  ["M9", 37.4, 324.12],
  ["M9", 37.4, 328.32],
  ["M9", 37.4, 332.52],
  ["M9", 59.0, 8.76],
  ["M9", 59.0, 12.96],
  ["M9", 59.0, 17.16],
  ["M9", 59.0, 51.96],
  ["M9", 59.0, 56.16],
  ["M9", 59.0, 60.36],
  ["M9", 59.0, 99.48],
  ["M9", 59.0, 103.68],
  ["M9", 59.0, 107.88],
  ["M9", 59.0, 142.68],
  ["M9", 59.0, 146.88],
  ["M9", 59.0, 151.08],
  ["M9", 59.0, 190.2],
  ["M9", 59.0, 194.4],
  ["M9", 59.0, 198.6],
  ["M9", 59.0, 233.4],
  ["M9", 59.0, 237.6],
  ["M9", 59.0, 241.8],
  ["M9", 59.0, 280.92],
  ["M9", 59.0, 285.12],
  ["M9", 59.0, 289.32],
  ["M9", 59.0, 324.12],
  ["M9", 59.0, 328.32],
  ["M9", 59.0, 332.52],
  ["M9", 80.6, 8.76],
  ["M9", 80.6, 12.96],
  ["M9", 80.6, 17.16],
  ["M9", 80.6, 51.96],
  ["M9", 80.6, 56.16],
  ["M9", 80.6, 60.36],
  ["M9", 80.6, 99.48],
  ["M9", 80.6, 103.68],
  ["M9", 80.6, 107.88],
  ["M9", 80.6, 142.68],
  ["M9", 80.6, 146.88],
  ["M9", 80.6, 151.08],
  ["M9", 80.6, 190.2],
  ["M9", 80.6, 194.4],
  ["M9", 80.6, 198.6],
  ["M9", 80.6, 233.4],
  ["M9", 80.6, 237.6],
  ["M9", 80.6, 241.8],
  ["M9", 80.6, 280.92],
  ["M9", 80.6, 285.12],
  ["M9", 80.6, 289.32],
  ["M9", 80.6, 324.12],
  ["M9", 80.6, 328.32],
  ["M9", 80.6, 332.52],
  ["M9", 102.2, 8.76],
  ["M9", 102.2, 12.96],
  ["M9", 102.2, 17.16],
  ["M9", 102.2, 51.96],
  ["M9", 102.2, 56.16],
  ["M9", 102.2, 60.36],
  ["M9", 102.2, 99.48],
  ["M9", 102.2, 103.68],
  ["M9", 102.2, 107.88],
  ["M9", 102.2, 142.68],
  ["M9", 102.2, 146.88],
  ["M9", 102.2, 151.08],
  ["M9", 102.2, 190.2],
  ["M9", 102.2, 194.4],
  ["M9", 102.2, 198.6],
  ["M9", 102.2, 233.4],
  ["M9", 102.2, 237.6],
  ["M9", 102.2, 241.8],
  ["M9", 102.2, 280.92],
  ["M9", 102.2, 285.12],
  ["M9", 102.2, 289.32],
  ["M9", 102.2, 324.12],
  ["M9", 102.2, 328.32],
  ["M9", 102.2, 332.52],
  ["M9", 123.8, 8.76],
  ["M9", 123.8, 12.96],
  ["M9", 123.8, 17.16],
  ["M9", 123.8, 51.96],
  ["M9", 123.8, 56.16],
  ["M9", 123.8, 60.36],
  ["M9", 123.8, 99.48],
  ["M9", 123.8, 103.68],
  ["M9", 123.8, 107.88],
  ["M9", 123.8, 142.68],
  ["M9", 123.8, 146.88],
  ["M9", 123.8, 151.08],
  ["M9", 123.8, 190.2],
  ["M9", 123.8, 194.4],
  ["M9", 123.8, 198.6],
  ["M9", 123.8, 233.4],
  ["M9", 123.8, 237.6],
  ["M9", 123.8, 241.8],
  ["M9", 123.8, 280.92],
  ["M9", 123.8, 285.12],
  ["M9", 123.8, 289.32],
  ["M9", 123.8, 324.12],
  ["M9", 123.8, 328.32],
  ["M9", 123.8, 332.52],
  ["M9", 145.4, 8.76],
  ["M9", 145.4, 12.96],
  ["M9", 145.4, 17.16],
  ["M9", 145.4, 51.96],
  ["M9", 145.4, 56.16],
  ["M9", 145.4, 60.36],
  ["M9", 145.4, 99.48],
  ["M9", 145.4, 103.68],
  ["M9", 145.4, 107.88],
  ["M9", 145.4, 142.68],
  ["M9", 145.4, 146.88],
  ["M9", 145.4, 151.08],
  ["M9", 145.4, 190.2],
  ["M9", 145.4, 194.4],
  ["M9", 145.4, 198.6],
  ["M9", 145.4, 233.4],
  ["M9", 145.4, 237.6],
  ["M9", 145.4, 241.8],
  ["M9", 145.4, 280.92],
  ["M9", 145.4, 285.12],
  ["M9", 145.4, 289.32],
  ["M9", 145.4, 324.12],
  ["M9", 145.4, 328.32],
  ["M9", 145.4, 332.52],
  ["M9", 167.0, 8.76],
  ["M9", 167.0, 12.96],
  ["M9", 167.0, 17.16],
  ["M9", 167.0, 51.96],
  ["M9", 167.0, 56.16],
  ["M9", 167.0, 60.36],
  ["M9", 167.0, 99.48],
  ["M9", 167.0, 103.68],
  ["M9", 167.0, 107.88],
  ["M9", 167.0, 142.68],
  ["M9", 167.0, 146.88],
  ["M9", 167.0, 151.08],
  ["M9", 167.0, 190.2],
  ["M9", 167.0, 194.4],
  ["M9", 167.0, 198.6],
  ["M9", 167.0, 233.4],
  ["M9", 167.0, 237.6],
  ["M9", 167.0, 241.8],
  ["M9", 167.0, 280.92],
  ["M9", 167.0, 285.12],
  ["M9", 167.0, 289.32],
  ["M9", 167.0, 324.12],
  ["M9", 167.0, 328.32],
  ["M9", 167.0, 332.52],
  ["M9", 188.6, 8.76],
  ["M9", 188.6, 12.96],
  ["M9", 188.6, 17.16],
  ["M9", 188.6, 51.96],
  ["M9", 188.6, 56.16],
  ["M9", 188.6, 60.36],
  ["M9", 188.6, 99.48],
  ["M9", 188.6, 103.68],
  ["M9", 188.6, 107.88],
  ["M9", 188.6, 142.68],
  ["M9", 188.6, 146.88],
  ["M9", 188.6, 151.08],
  ["M9", 188.6, 190.2],
  ["M9", 188.6, 194.4],
  ["M9", 188.6, 198.6],
  ["M9", 188.6, 233.4],
  ["M9", 188.6, 237.6],
  ["M9", 188.6, 241.8],
  ["M9", 188.6, 280.92],
  ["M9", 188.6, 285.12],
  ["M9", 188.6, 289.32],
  ["M9", 188.6, 324.12],
  ["M9", 188.6, 328.32],
  ["M9", 188.6, 332.52],
  ["M9", 210.2, 8.76],
  ["M9", 210.2, 12.96],
  ["M9", 210.2, 17.16],
  ["M9", 210.2, 51.96],
  ["M9", 210.2, 56.16],
  ["M9", 210.2, 60.36],
  ["M9", 210.2, 99.48],
  ["M9", 210.2, 103.68],
  ["M9", 210.2, 107.88],
  ["M9", 210.2, 142.68],
  ["M9", 210.2, 146.88],
  ["M9", 210.2, 151.08],
  ["M9", 210.2, 190.2],
  ["M9", 210.2, 194.4],
  ["M9", 210.2, 198.6],
  ["M9", 210.2, 233.4],
  ["M9", 210.2, 237.6],
  ["M9", 210.2, 241.8],
  ["M9", 210.2, 280.92],
  ["M9", 210.2, 285.12],
  ["M9", 210.2, 289.32],
  ["M9", 210.2, 324.12],
  ["M9", 210.2, 328.32],
  ["M9", 210.2, 332.52],
  ["M9", 231.8, 8.76],
  ["M9", 231.8, 12.96],
  ["M9", 231.8, 17.16],
  ["M9", 231.8, 51.96],
  ["M9", 231.8, 56.16],
  ["M9", 231.8, 60.36],
  ["M9", 231.8, 99.48],
  ["M9", 231.8, 103.68],
  ["M9", 231.8, 107.88],
  ["M9", 231.8, 142.68],
  ["M9", 231.8, 146.88],
  ["M9", 231.8, 151.08],
  ["M9", 231.8, 190.2],
  ["M9", 231.8, 194.4],
  ["M9", 231.8, 198.6],
  ["M9", 231.8, 233.4],
  ["M9", 231.8, 237.6],
  ["M9", 231.8, 241.8],
  ["M9", 231.8, 280.92],
  ["M9", 231.8, 285.12],
  ["M9", 231.8, 289.32],
  ["M9", 231.8, 324.12],
  ["M9", 231.8, 328.32],
  ["M9", 231.8, 332.52],
  ["M9", 253.4, 8.76],
  ["M9", 253.4, 12.96],
  ["M9", 253.4, 17.16],
  ["M9", 253.4, 51.96],
  ["M9", 253.4, 56.16],
  ["M9", 253.4, 60.36],
  ["M9", 253.4, 99.48],
  ["M9", 253.4, 103.68],
  ["M9", 253.4, 107.88],
  ["M9", 253.4, 142.68],
  ["M9", 253.4, 146.88],
  ["M9", 253.4, 151.08],
  ["M9", 253.4, 190.2],
  ["M9", 253.4, 194.4],
  ["M9", 253.4, 198.6],
  ["M9", 253.4, 233.4],
  ["M9", 253.4, 237.6],
  ["M9", 253.4, 241.8],
  ["M9", 253.4, 280.92],
  ["M9", 253.4, 285.12],
  ["M9", 253.4, 289.32],
  ["M9", 253.4, 324.12],
  ["M9", 253.4, 328.32],
  ["M9", 253.4, 332.52],
  ["M9", 275.0, 8.76],
  ["M9", 275.0, 12.96],
  ["M9", 275.0, 17.16],
  ["M9", 275.0, 51.96],
  ["M9", 275.0, 56.16],
  ["M9", 275.0, 60.36],
  ["M9", 275.0, 99.48],
  ["M9", 275.0, 103.68],
  ["M9", 275.0, 107.88],
  ["M9", 275.0, 142.68],
  ["M9", 275.0, 146.88],
  ["M9", 275.0, 151.08],
  ["M9", 275.0, 190.2],
  ["M9", 275.0, 194.4],
  ["M9", 275.0, 198.6],
  ["M9", 275.0, 233.4],
  ["M9", 275.0, 237.6],
  ["M9", 275.0, 241.8],
  ["M9", 275.0, 280.92],
  ["M9", 275.0, 285.12],
  ["M9", 275.0, 289.32],
  ["M9", 275.0, 324.12],
  ["M9", 275.0, 328.32],
  ["M9", 275.0, 332.52],
  ["M9", 296.6, 8.76],
  ["M9", 296.6, 12.96],
  ["M9", 296.6, 17.16],
  ["M9", 296.6, 51.96],
  ["M9", 296.6, 56.16],
  ["M9", 296.6, 60.36],
  ["M9", 296.6, 99.48],
  ["M9", 296.6, 103.68],
  ["M9", 296.6, 107.88],
  ["M9", 296.6, 142.68],
  ["M9", 296.6, 146.88],
  ["M9", 296.6, 151.08],
  ["M9", 296.6, 190.2],
  ["M9", 296.6, 194.4],
  ["M9", 296.6, 198.6],
  ["M9", 296.6, 233.4],
  ["M9", 296.6, 237.6],
  ["M9", 296.6, 241.8],
  ["M9", 296.6, 280.92],
  ["M9", 296.6, 285.12],
  ["M9", 296.6, 289.32],
  ["M9", 296.6, 324.12],
  ["M9", 296.6, 328.32],
  ["M9", 296.6, 332.52],
  ["M9", 318.2, 8.76],
  ["M9", 318.2, 12.96],
  ["M9", 318.2, 17.16],
  ["M9", 318.2, 51.96],
  ["M9", 318.2, 56.16],
  ["M9", 318.2, 60.36],
  ["M9", 318.2, 99.48],
  ["M9", 318.2, 103.68],
  ["M9", 318.2, 107.88],
  ["M9", 318.2, 142.68],
  ["M9", 318.2, 146.88],
  ["M9", 318.2, 151.08],
  ["M9", 318.2, 190.2],
  ["M9", 318.2, 194.4],
  ["M9", 318.2, 198.6],
  ["M9", 318.2, 233.4],
  ["M9", 318.2, 237.6],
  ["M9", 318.2, 241.8],
  ["M9", 318.2, 280.92],
  ["M9", 318.2, 285.12],
  ["M9", 318.2, 289.32],
  ["M9", 318.2, 324.12],
  ["M9", 318.2, 328.32],
  ["M9", 318.2, 332.52],
  ["M9", 339.8, 8.76],
  ["M9", 339.8, 12.96],
  ["M9", 339.8, 17.16],
  ["M9", 339.8, 51.96],
  ["M9", 339.8, 56.16],
  ["M9", 339.8, 60.36],
  ["M9", 339.8, 99.48],
  ["M9", 339.8, 103.68],
  ["M9", 339.8, 107.88],
  ["M9", 339.8, 142.68],
  ["M9", 339.8, 146.88],
  ["M9", 339.8, 151.08],
  ["M9", 339.8, 190.2],
  ["M9", 339.8, 194.4],
  ["M9", 339.8, 198.6],
  ["M9", 339.8, 233.4],
  ["M9", 339.8, 237.6],
  ["M9", 339.8, 241.8],
  ["M9", 339.8, 280.92],
  ["M9", 339.8, 285.12],
  ["M9", 339.8, 289.32],
  ["M9", 339.8, 324.12],
  ["M9", 339.8, 328.32],
  ["M9", 339.8, 332.52],
]
sources.VSS = [
  ["M9", 5.0, 30.36],
  ["M9", 5.0, 34.56],
  ["M9", 5.0, 38.76],
  ["M9", 5.0, 73.56],
  ["M9", 5.0, 77.76],
  ["M9", 5.0, 81.96],
  ["M9", 5.0, 121.08],
  ["M9", 5.0, 125.28],
  ["M9", 5.0, 129.48],
  ["M9", 5.0, 164.28],
  ["M9", 5.0, 168.48],
  ["M9", 5.0, 172.68],
  ["M9", 5.0, 211.8],
  ["M9", 5.0, 216.0],
  ["M9", 5.0, 220.2],
  ["M9", 5.0, 255.0],
  ["M9", 5.0, 259.2],
  ["M9", 5.0, 263.4],
  ["M9", 5.0, 302.52],
  ["M9", 5.0, 306.72],
  ["M9", 5.0, 310.92],
  ["M9", 5.0, 345.72],
  ["M9", 5.0, 349.92],
  ["M9", 5.0, 354.12],
  ["M9", 26.6, 30.36],
  ["M9", 26.6, 34.56],
  ["M9", 26.6, 38.76],
  ["M9", 26.6, 73.56],
  ["M9", 26.6, 77.76],
  ["M9", 26.6, 81.96],
  ["M9", 26.6, 121.08],
  ["M9", 26.6, 125.28],
  ["M9", 26.6, 129.48],
  ["M9", 26.6, 164.28],
  ["M9", 26.6, 168.48],
  ["M9", 26.6, 172.68],
  ["M9", 26.6, 211.8],
  ["M9", 26.6, 216.0],
  ["M9", 26.6, 220.2],
  ["M9", 26.6, 255.0],
  ["M9", 26.6, 259.2],
  ["M9", 26.6, 263.4],
  ["M9", 26.6, 302.52],
  ["M9", 26.6, 306.72],
  ["M9", 26.6, 310.92],
  ["M9", 26.6, 345.72],
  ["M9", 26.6, 349.92],
  ["M9", 26.6, 354.12],
  ["M9", 48.2, 30.36],
  ["M9", 48.2, 34.56],
  ["M9", 48.2, 38.76],
  ["M9", 48.2, 73.56],
  ["M9", 48.2, 77.76],
  ["M9", 48.2, 81.96],
  ["M9", 48.2, 121.08],
  ["M9", 48.2, 125.28],
  ["M9", 48.2, 129.48],
  ["M9", 48.2, 164.28],
  ["M9", 48.2, 168.48],
  ["M9", 48.2, 172.68],
  ["M9", 48.2, 211.8],
  ["M9", 48.2, 216.0],
  ["M9", 48.2, 220.2],
  ["M9", 48.2, 255.0],
  ["M9", 48.2, 259.2],
  ["M9", 48.2, 263.4],
  ["M9", 48.2, 302.52],
  ["M9", 48.2, 306.72],
  ["M9", 48.2, 310.92],
  ["M9", 48.2, 345.72],
  ["M9", 48.2, 349.92],
  ["M9", 48.2, 354.12],
  ["M9", 69.8, 30.36],
  ["M9", 69.8, 34.56],
  ["M9", 69.8, 38.76],
  ["M9", 69.8, 73.56],
  ["M9", 69.8, 77.76],
  ["M9", 69.8, 81.96],
  ["M9", 69.8, 121.08],
  ["M9", 69.8, 125.28],
  ["M9", 69.8, 129.48],
  ["M9", 69.8, 164.28],
  ["M9", 69.8, 168.48],
  ["M9", 69.8, 172.68],
  ["M9", 69.8, 211.8],
  ["M9", 69.8, 216.0],
  ["M9", 69.8, 220.2],
  ["M9", 69.8, 255.0],
  ["M9", 69.8, 259.2],
  ["M9", 69.8, 263.4],
  ["M9", 69.8, 302.52],
  ["M9", 69.8, 306.72],
  ["M9", 69.8, 310.92],
  ["M9", 69.8, 345.72],
  ["M9", 69.8, 349.92],
  ["M9", 69.8, 354.12],
  ["M9", 91.4, 30.36],
  ["M9", 91.4, 34.56],
  ["M9", 91.4, 38.76],
  ["M9", 91.4, 73.56],
  ["M9", 91.4, 77.76],
  ["M9", 91.4, 81.96],
  ["M9", 91.4, 121.08],
  ["M9", 91.4, 125.28],
  ["M9", 91.4, 129.48],
  ["M9", 91.4, 164.28],
  ["M9", 91.4, 168.48],
  ["M9", 91.4, 172.68],
  ["M9", 91.4, 211.8],
  ["M9", 91.4, 216.0],
  ["M9", 91.4, 220.2],
  ["M9", 91.4, 255.0],
  ["M9", 91.4, 259.2],
  ["M9", 91.4, 263.4],
  ["M9", 91.4, 302.52],
  ["M9", 91.4, 306.72],
  ["M9", 91.4, 310.92],
  ["M9", 91.4, 345.72],
  ["M9", 91.4, 349.92],
  ["M9", 91.4, 354.12],
  ["M9", 113.0, 30.36],
  ["M9", 113.0, 34.56],
  ["M9", 113.0, 38.76],
  ["M9", 113.0, 73.56],
  ["M9", 113.0, 77.76],
  ["M9", 113.0, 81.96],
  ["M9", 113.0, 121.08],
  ["M9", 113.0, 125.28],
  ["M9", 113.0, 129.48],
  ["M9", 113.0, 164.28],
  ["M9", 113.0, 168.48],
  ["M9", 113.0, 172.68],
  ["M9", 113.0, 211.8],
  ["M9", 113.0, 216.0],
  ["M9", 113.0, 220.2],
  ["M9", 113.0, 255.0],
  ["M9", 113.0, 259.2],
  ["M9", 113.0, 263.4],
  ["M9", 113.0, 302.52],
  ["M9", 113.0, 306.72],
  ["M9", 113.0, 310.92],
  ["M9", 113.0, 345.72],
  ["M9", 113.0, 349.92],
  ["M9", 113.0, 354.12],
  ["M9", 134.6, 30.36],
  ["M9", 134.6, 34.56],
  ["M9", 134.6, 38.76],
  ["M9", 134.6, 73.56],
  ["M9", 134.6, 77.76],
  ["M9", 134.6, 81.96],
  ["M9", 134.6, 121.08],
  ["M9", 134.6, 125.28],
  ["M9", 134.6, 129.48],
  ["M9", 134.6, 164.28],
  ["M9", 134.6, 168.48],
  ["M9", 134.6, 172.68],
  ["M9", 134.6, 211.8],
  ["M9", 134.6, 216.0],
  ["M9", 134.6, 220.2],
  ["M9", 134.6, 255.0],
  ["M9", 134.6, 259.2],
  ["M9", 134.6, 263.4],
  ["M9", 134.6, 302.52],
  ["M9", 134.6, 306.72],
  ["M9", 134.6, 310.92],
  ["M9", 134.6, 345.72],
  ["M9", 134.6, 349.92],
  ["M9", 134.6, 354.12],
  ["M9", 156.2, 30.36],
  ["M9", 156.2, 34.56],
  ["M9", 156.2, 38.76],
  ["M9", 156.2, 73.56],
  ["M9", 156.2, 77.76],
  ["M9", 156.2, 81.96],
  ["M9", 156.2, 121.08],
  ["M9", 156.2, 125.28],
  ["M9", 156.2, 129.48],
  ["M9", 156.2, 164.28],
  ["M9", 156.2, 168.48],
  ["M9", 156.2, 172.68],
  ["M9", 156.2, 211.8],
  ["M9", 156.2, 216.0],
  ["M9", 156.2, 220.2],
  ["M9", 156.2, 255.0],
  ["M9", 156.2, 259.2],
  ["M9", 156.2, 263.4],
  ["M9", 156.2, 302.52],
  ["M9", 156.2, 306.72],
  ["M9", 156.2, 310.92],
  ["M9", 156.2, 345.72],
  ["M9", 156.2, 349.92],
  ["M9", 156.2, 354.12],
  ["M9", 177.8, 30.36],
  ["M9", 177.8, 34.56],
  ["M9", 177.8, 38.76],
  ["M9", 177.8, 73.56],
  ["M9", 177.8, 77.76],
  ["M9", 177.8, 81.96],
  ["M9", 177.8, 121.08],
  ["M9", 177.8, 125.28],
  ["M9", 177.8, 129.48],
  ["M9", 177.8, 164.28],
  ["M9", 177.8, 168.48],
  ["M9", 177.8, 172.68],
  ["M9", 177.8, 211.8],
  ["M9", 177.8, 216.0],
  ["M9", 177.8, 220.2],
  ["M9", 177.8, 255.0],
  ["M9", 177.8, 259.2],
  ["M9", 177.8, 263.4],
  ["M9", 177.8, 302.52],
  ["M9", 177.8, 306.72],
  ["M9", 177.8, 310.92],
  ["M9", 177.8, 345.72],
  ["M9", 177.8, 349.92],
  ["M9", 177.8, 354.12],
  ["M9", 199.4, 30.36],
  ["M9", 199.4, 34.56],
  ["M9", 199.4, 38.76],
  ["M9", 199.4, 73.56],
  ["M9", 199.4, 77.76],
  ["M9", 199.4, 81.96],
  ["M9", 199.4, 121.08],
  ["M9", 199.4, 125.28],
  ["M9", 199.4, 129.48],
  ["M9", 199.4, 164.28],
  ["M9", 199.4, 168.48],
  ["M9", 199.4, 172.68],
  ["M9", 199.4, 211.8],
  ["M9", 199.4, 216.0],
  ["M9", 199.4, 220.2],
  ["M9", 199.4, 255.0],
  ["M9", 199.4, 259.2],
  ["M9", 199.4, 263.4],
  ["M9", 199.4, 302.52],
  ["M9", 199.4, 306.72],
  ["M9", 199.4, 310.92],
  ["M9", 199.4, 345.72],
  ["M9", 199.4, 349.92],
  ["M9", 199.4, 354.12],
  ["M9", 221.0, 30.36],
  ["M9", 221.0, 34.56],
  ["M9", 221.0, 38.76],
  ["M9", 221.0, 73.56],
  ["M9", 221.0, 77.76],
  ["M9", 221.0, 81.96],
  ["M9", 221.0, 121.08],
  ["M9", 221.0, 125.28],
  ["M9", 221.0, 129.48],
  ["M9", 221.0, 164.28],
  ["M9", 221.0, 168.48],
  ["M9", 221.0, 172.68],
  ["M9", 221.0, 211.8],
  ["M9", 221.0, 216.0],
  ["M9", 221.0, 220.2],
  ["M9", 221.0, 255.0],
  ["M9", 221.0, 259.2],
  ["M9", 221.0, 263.4],
  ["M9", 221.0, 302.52],
  ["M9", 221.0, 306.72],
  ["M9", 221.0, 310.92],
  ["M9", 221.0, 345.72],
  ["M9", 221.0, 349.92],
  ["M9", 221.0, 354.12],
  ["M9", 242.6, 30.36],
  ["M9", 242.6, 34.56],
  ["M9", 242.6, 38.76],
  ["M9", 242.6, 73.56],
  ["M9", 242.6, 77.76],
  ["M9", 242.6, 81.96],
  ["M9", 242.6, 121.08],
  ["M9", 242.6, 125.28],
  ["M9", 242.6, 129.48],
  ["M9", 242.6, 164.28],
  ["M9", 242.6, 168.48],
  ["M9", 242.6, 172.68],
  ["M9", 242.6, 211.8],
  ["M9", 242.6, 216.0],
  ["M9", 242.6, 220.2],
  ["M9", 242.6, 255.0],
  ["M9", 242.6, 259.2],
  ["M9", 242.6, 263.4],
  ["M9", 242.6, 302.52],
  ["M9", 242.6, 306.72],
  ["M9", 242.6, 310.92],
  ["M9", 242.6, 345.72],
  ["M9", 242.6, 349.92],
  ["M9", 242.6, 354.12],
  ["M9", 264.2, 30.36],
  ["M9", 264.2, 34.56],
  ["M9", 264.2, 38.76],
  ["M9", 264.2, 73.56],
  ["M9", 264.2, 77.76],
  ["M9", 264.2, 81.96],
  ["M9", 264.2, 121.08],
  ["M9", 264.2, 125.28],
  ["M9", 264.2, 129.48],
  ["M9", 264.2, 164.28],
  ["M9", 264.2, 168.48],
  ["M9", 264.2, 172.68],
  ["M9", 264.2, 211.8],
  ["M9", 264.2, 216.0],
  ["M9", 264.2, 220.2],
  ["M9", 264.2, 255.0],
  ["M9", 264.2, 259.2],
  ["M9", 264.2, 263.4],
  ["M9", 264.2, 302.52],
  ["M9", 264.2, 306.72],
  ["M9", 264.2, 310.92],
  ["M9", 264.2, 345.72],
  ["M9", 264.2, 349.92],
  ["M9", 264.2, 354.12],
  ["M9", 285.8, 30.36],
  ["M9", 285.8, 34.56],
  ["M9", 285.8, 38.76],
  ["M9", 285.8, 73.56],
  ["M9", 285.8, 77.76],
  ["M9", 285.8, 81.96],
  ["M9", 285.8, 121.08],
  ["M9", 285.8, 125.28],
  ["M9", 285.8, 129.48],
  ["M9", 285.8, 164.28],
  ["M9", 285.8, 168.48],
  ["M9", 285.8, 172.68],
  ["M9", 285.8, 211.8],
  ["M9", 285.8, 216.0],
  ["M9", 285.8, 220.2],
  ["M9", 285.8, 255.0],
  ["M9", 285.8, 259.2],
  ["M9", 285.8, 263.4],
  ["M9", 285.8, 302.52],
  ["M9", 285.8, 306.72],
  ["M9", 285.8, 310.92],
  ["M9", 285.8, 345.72],
  ["M9", 285.8, 349.92],
  ["M9", 285.8, 354.12],
  ["M9", 307.4, 30.36],
  ["M9", 307.4, 34.56],
  ["M9", 307.4, 38.76],
  ["M9", 307.4, 73.56],
  ["M9", 307.4, 77.76],
  ["M9", 307.4, 81.96],
  ["M9", 307.4, 121.08],
  ["M9", 307.4, 125.28],
  ["M9", 307.4, 129.48],
  ["M9", 307.4, 164.28],
  ["M9", 307.4, 168.48],
  ["M9", 307.4, 172.68],
  ["M9", 307.4, 211.8],
  ["M9", 307.4, 216.0],
  ["M9", 307.4, 220.2],
  ["M9", 307.4, 255.0],
  ["M9", 307.4, 259.2],
  ["M9", 307.4, 263.4],
  ["M9", 307.4, 302.52],
  ["M9", 307.4, 306.72],
  ["M9", 307.4, 310.92],
  ["M9", 307.4, 345.72],
  ["M9", 307.4, 349.92],
  ["M9", 307.4, 354.12],
  ["M9", 329.0, 30.36],
  ["M9", 329.0, 34.56],
  ["M9", 329.0, 38.76],
  ["M9", 329.0, 73.56],
  ["M9", 329.0, 77.76],
  ["M9", 329.0, 81.96],
  ["M9", 329.0, 121.08],
  ["M9", 329.0, 125.28],
  ["M9", 329.0, 129.48],
  ["M9", 329.0, 164.28],
  ["M9", 329.0, 168.48],
  ["M9", 329.0, 172.68],
  ["M9", 329.0, 211.8],
  ["M9", 329.0, 216.0],
  ["M9", 329.0, 220.2],
  ["M9", 329.0, 255.0],
  ["M9", 329.0, 259.2],
  ["M9", 329.0, 263.4],
  ["M9", 329.0, 302.52],
  ["M9", 329.0, 306.72],
  ["M9", 329.0, 310.92],
  ["M9", 329.0, 345.72],
  ["M9", 329.0, 349.92],
  ["M9", 329.0, 354.12],
]
