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

[[coverage.exclude]]
module = "vlsu_port"
text = ["else if (store_limit_setting > 5'd16)"]
reason = "the front end clamps store_request_limit to the range 1 to 16 when it is written, so the slice never receives a value above 16"

[power]
# Written by flow/top/power_sources.py from the power grid stage's 64 pads a net
sources.VDD = [
  ["M9", 26.6, 19.56],
  ["M9", 26.6, 23.76],
  ["M9", 26.6, 27.96],
  ["M9", 26.6, 62.76],
  ["M9", 26.6, 66.96],
  ["M9", 26.6, 71.16],
  ["M9", 26.6, 110.28],
  ["M9", 26.6, 114.48],
  ["M9", 26.6, 118.68],
  ["M9", 26.6, 153.48],
  ["M9", 26.6, 157.68],
  ["M9", 26.6, 161.88],
  ["M9", 26.6, 201.0],
  ["M9", 26.6, 205.2],
  ["M9", 26.6, 209.4],
  ["M9", 26.6, 244.2],
  ["M9", 26.6, 248.4],
  ["M9", 26.6, 252.6],
  ["M9", 26.6, 291.72],
  ["M9", 26.6, 295.92],
  ["M9", 26.6, 300.12],
  ["M9", 26.6, 334.92],
  ["M9", 26.6, 339.12],
  ["M9", 26.6, 343.32],
  ["M9", 69.8, 19.56],
  ["M9", 69.8, 23.76],
  ["M9", 69.8, 27.96],
  ["M9", 69.8, 62.76],
  ["M9", 69.8, 66.96],
  ["M9", 69.8, 71.16],
  ["M9", 69.8, 110.28],
  ["M9", 69.8, 114.48],
  ["M9", 69.8, 118.68],
  ["M9", 69.8, 153.48],
  ["M9", 69.8, 157.68],
  ["M9", 69.8, 161.88],
  ["M9", 69.8, 201.0],
  ["M9", 69.8, 205.2],
  ["M9", 69.8, 209.4],
  ["M9", 69.8, 244.2],
  ["M9", 69.8, 248.4],
  ["M9", 69.8, 252.6],
  ["M9", 69.8, 291.72],
  ["M9", 69.8, 295.92],
  ["M9", 69.8, 300.12],
  ["M9", 69.8, 334.92],
  ["M9", 69.8, 339.12],
  ["M9", 69.8, 343.32],
  ["M9", 113.0, 19.56],
  ["M9", 113.0, 23.76],
  ["M9", 113.0, 27.96],
  ["M9", 113.0, 62.76],
  ["M9", 113.0, 66.96],
  ["M9", 113.0, 71.16],
  ["M9", 113.0, 110.28],
  ["M9", 113.0, 114.48],
  ["M9", 113.0, 118.68],
  ["M9", 113.0, 153.48],
  ["M9", 113.0, 157.68],
  ["M9", 113.0, 161.88],
  ["M9", 113.0, 201.0],
  ["M9", 113.0, 205.2],
  ["M9", 113.0, 209.4],
  ["M9", 113.0, 244.2],
  ["M9", 113.0, 248.4],
  ["M9", 113.0, 252.6],
  ["M9", 113.0, 291.72],
  ["M9", 113.0, 295.92],
  ["M9", 113.0, 300.12],
  ["M9", 113.0, 334.92],
  ["M9", 113.0, 339.12],
  ["M9", 113.0, 343.32],
  ["M9", 156.2, 19.56],
  ["M9", 156.2, 23.76],
  ["M9", 156.2, 27.96],
  ["M9", 156.2, 62.76],
  ["M9", 156.2, 66.96],
  ["M9", 156.2, 71.16],
  ["M9", 156.2, 110.28],
  ["M9", 156.2, 114.48],
  ["M9", 156.2, 118.68],
  ["M9", 156.2, 153.48],
  ["M9", 156.2, 157.68],
  ["M9", 156.2, 161.88],
  ["M9", 156.2, 201.0],
  ["M9", 156.2, 205.2],
  ["M9", 156.2, 209.4],
  ["M9", 156.2, 244.2],
  ["M9", 156.2, 248.4],
  ["M9", 156.2, 252.6],
  ["M9", 156.2, 291.72],
  ["M9", 156.2, 295.92],
  ["M9", 156.2, 300.12],
  ["M9", 156.2, 334.92],
  ["M9", 156.2, 339.12],
  ["M9", 156.2, 343.32],
  ["M9", 199.4, 19.56],
  ["M9", 199.4, 23.76],
  ["M9", 199.4, 27.96],
  ["M9", 199.4, 62.76],
  ["M9", 199.4, 66.96],
  ["M9", 199.4, 71.16],
  ["M9", 199.4, 110.28],
  ["M9", 199.4, 114.48],
  ["M9", 199.4, 118.68],
  ["M9", 199.4, 153.48],
  ["M9", 199.4, 157.68],
  ["M9", 199.4, 161.88],
  ["M9", 199.4, 201.0],
  ["M9", 199.4, 205.2],
  ["M9", 199.4, 209.4],
  ["M9", 199.4, 244.2],
  ["M9", 199.4, 248.4],
  ["M9", 199.4, 252.6],
  ["M9", 199.4, 291.72],
  ["M9", 199.4, 295.92],
  ["M9", 199.4, 300.12],
  ["M9", 199.4, 334.92],
  ["M9", 199.4, 339.12],
  ["M9", 199.4, 343.32],
  ["M9", 242.6, 19.56],
  ["M9", 242.6, 23.76],
  ["M9", 242.6, 27.96],
  ["M9", 242.6, 62.76],
  ["M9", 242.6, 66.96],
  ["M9", 242.6, 71.16],
  ["M9", 242.6, 110.28],
  ["M9", 242.6, 114.48],
  ["M9", 242.6, 118.68],
  ["M9", 242.6, 153.48],
  ["M9", 242.6, 157.68],
  ["M9", 242.6, 161.88],
  ["M9", 242.6, 201.0],
  ["M9", 242.6, 205.2],
  ["M9", 242.6, 209.4],
  ["M9", 242.6, 244.2],
  ["M9", 242.6, 248.4],
  ["M9", 242.6, 252.6],
  ["M9", 242.6, 291.72],
  ["M9", 242.6, 295.92],
  ["M9", 242.6, 300.12],
  ["M9", 242.6, 334.92],
  ["M9", 242.6, 339.12],
  ["M9", 242.6, 343.32],
  ["M9", 285.8, 19.56],
  ["M9", 285.8, 23.76],
  ["M9", 285.8, 27.96],
  ["M9", 285.8, 62.76],
  ["M9", 285.8, 66.96],
  ["M9", 285.8, 71.16],
  ["M9", 285.8, 110.28],
  ["M9", 285.8, 114.48],
  ["M9", 285.8, 118.68],
  ["M9", 285.8, 153.48],
  ["M9", 285.8, 157.68],
  ["M9", 285.8, 161.88],
  ["M9", 285.8, 201.0],
  ["M9", 285.8, 205.2],
  ["M9", 285.8, 209.4],
  ["M9", 285.8, 244.2],
  ["M9", 285.8, 248.4],
  ["M9", 285.8, 252.6],
  ["M9", 285.8, 291.72],
  ["M9", 285.8, 295.92],
  ["M9", 285.8, 300.12],
  ["M9", 285.8, 334.92],
  ["M9", 285.8, 339.12],
  ["M9", 285.8, 343.32],
  ["M9", 329.0, 19.56],
  ["M9", 329.0, 23.76],
  ["M9", 329.0, 27.96],
  ["M9", 329.0, 62.76],
  ["M9", 329.0, 66.96],
  ["M9", 329.0, 71.16],
  ["M9", 329.0, 110.28],
  ["M9", 329.0, 114.48],
  ["M9", 329.0, 118.68],
  ["M9", 329.0, 153.48],
  ["M9", 329.0, 157.68],
  ["M9", 329.0, 161.88],
  ["M9", 329.0, 201.0],
  ["M9", 329.0, 205.2],
  ["M9", 329.0, 209.4],
  ["M9", 329.0, 244.2],
  ["M9", 329.0, 248.4],
  ["M9", 329.0, 252.6],
  ["M9", 329.0, 291.72],
  ["M9", 329.0, 295.92],
  ["M9", 329.0, 300.12],
  ["M9", 329.0, 334.92],
  ["M9", 329.0, 339.12],
  ["M9", 329.0, 343.32],
]
sources.VSS = [
  ["M9", 5.0, 19.56],
  ["M9", 5.0, 23.76],
  ["M9", 5.0, 27.96],
  ["M9", 5.0, 62.76],
  ["M9", 5.0, 66.96],
  ["M9", 5.0, 71.16],
  ["M9", 5.0, 110.28],
  ["M9", 5.0, 114.48],
  ["M9", 5.0, 118.68],
  ["M9", 5.0, 153.48],
  ["M9", 5.0, 157.68],
  ["M9", 5.0, 161.88],
  ["M9", 5.0, 201.0],
  ["M9", 5.0, 205.2],
  ["M9", 5.0, 209.4],
  ["M9", 5.0, 244.2],
  ["M9", 5.0, 248.4],
  ["M9", 5.0, 252.6],
  ["M9", 5.0, 291.72],
  ["M9", 5.0, 295.92],
  ["M9", 5.0, 300.12],
  ["M9", 5.0, 334.92],
  ["M9", 5.0, 339.12],
  ["M9", 5.0, 343.32],
  ["M9", 48.2, 19.56],
  ["M9", 48.2, 23.76],
  ["M9", 48.2, 27.96],
  ["M9", 48.2, 62.76],
  ["M9", 48.2, 66.96],
  ["M9", 48.2, 71.16],
  ["M9", 48.2, 110.28],
  ["M9", 48.2, 114.48],
  ["M9", 48.2, 118.68],
  ["M9", 48.2, 153.48],
  ["M9", 48.2, 157.68],
  ["M9", 48.2, 161.88],
  ["M9", 48.2, 201.0],
  ["M9", 48.2, 205.2],
  ["M9", 48.2, 209.4],
  ["M9", 48.2, 244.2],
  ["M9", 48.2, 248.4],
  ["M9", 48.2, 252.6],
  ["M9", 48.2, 291.72],
  ["M9", 48.2, 295.92],
  ["M9", 48.2, 300.12],
  ["M9", 48.2, 334.92],
  ["M9", 48.2, 339.12],
  ["M9", 48.2, 343.32],
  ["M9", 91.4, 19.56],
  ["M9", 91.4, 23.76],
  ["M9", 91.4, 27.96],
  ["M9", 91.4, 62.76],
  ["M9", 91.4, 66.96],
  ["M9", 91.4, 71.16],
  ["M9", 91.4, 110.28],
  ["M9", 91.4, 114.48],
  ["M9", 91.4, 118.68],
  ["M9", 91.4, 153.48],
  ["M9", 91.4, 157.68],
  ["M9", 91.4, 161.88],
  ["M9", 91.4, 201.0],
  ["M9", 91.4, 205.2],
  ["M9", 91.4, 209.4],
  ["M9", 91.4, 244.2],
  ["M9", 91.4, 248.4],
  ["M9", 91.4, 252.6],
  ["M9", 91.4, 291.72],
  ["M9", 91.4, 295.92],
  ["M9", 91.4, 300.12],
  ["M9", 91.4, 334.92],
  ["M9", 91.4, 339.12],
  ["M9", 91.4, 343.32],
  ["M9", 134.6, 19.56],
  ["M9", 134.6, 23.76],
  ["M9", 134.6, 27.96],
  ["M9", 134.6, 62.76],
  ["M9", 134.6, 66.96],
  ["M9", 134.6, 71.16],
  ["M9", 134.6, 110.28],
  ["M9", 134.6, 114.48],
  ["M9", 134.6, 118.68],
  ["M9", 134.6, 153.48],
  ["M9", 134.6, 157.68],
  ["M9", 134.6, 161.88],
  ["M9", 134.6, 201.0],
  ["M9", 134.6, 205.2],
  ["M9", 134.6, 209.4],
  ["M9", 134.6, 244.2],
  ["M9", 134.6, 248.4],
  ["M9", 134.6, 252.6],
  ["M9", 134.6, 291.72],
  ["M9", 134.6, 295.92],
  ["M9", 134.6, 300.12],
  ["M9", 134.6, 334.92],
  ["M9", 134.6, 339.12],
  ["M9", 134.6, 343.32],
  ["M9", 177.8, 19.56],
  ["M9", 177.8, 23.76],
  ["M9", 177.8, 27.96],
  ["M9", 177.8, 62.76],
  ["M9", 177.8, 66.96],
  ["M9", 177.8, 71.16],
  ["M9", 177.8, 110.28],
  ["M9", 177.8, 114.48],
  ["M9", 177.8, 118.68],
  ["M9", 177.8, 153.48],
  ["M9", 177.8, 157.68],
  ["M9", 177.8, 161.88],
  ["M9", 177.8, 201.0],
  ["M9", 177.8, 205.2],
  ["M9", 177.8, 209.4],
  ["M9", 177.8, 244.2],
  ["M9", 177.8, 248.4],
  ["M9", 177.8, 252.6],
  ["M9", 177.8, 291.72],
  ["M9", 177.8, 295.92],
  ["M9", 177.8, 300.12],
  ["M9", 177.8, 334.92],
  ["M9", 177.8, 339.12],
  ["M9", 177.8, 343.32],
  ["M9", 221.0, 19.56],
  ["M9", 221.0, 23.76],
  ["M9", 221.0, 27.96],
  ["M9", 221.0, 62.76],
  ["M9", 221.0, 66.96],
  ["M9", 221.0, 71.16],
  ["M9", 221.0, 110.28],
  ["M9", 221.0, 114.48],
  ["M9", 221.0, 118.68],
  ["M9", 221.0, 153.48],
  ["M9", 221.0, 157.68],
  ["M9", 221.0, 161.88],
  ["M9", 221.0, 201.0],
  ["M9", 221.0, 205.2],
  ["M9", 221.0, 209.4],
  ["M9", 221.0, 244.2],
  ["M9", 221.0, 248.4],
  ["M9", 221.0, 252.6],
  ["M9", 221.0, 291.72],
  ["M9", 221.0, 295.92],
  ["M9", 221.0, 300.12],
  ["M9", 221.0, 334.92],
  ["M9", 221.0, 339.12],
  ["M9", 221.0, 343.32],
  ["M9", 264.2, 19.56],
  ["M9", 264.2, 23.76],
  ["M9", 264.2, 27.96],
  ["M9", 264.2, 62.76],
  ["M9", 264.2, 66.96],
  ["M9", 264.2, 71.16],
  ["M9", 264.2, 110.28],
  ["M9", 264.2, 114.48],
  ["M9", 264.2, 118.68],
  ["M9", 264.2, 153.48],
  ["M9", 264.2, 157.68],
  ["M9", 264.2, 161.88],
  ["M9", 264.2, 201.0],
  ["M9", 264.2, 205.2],
  ["M9", 264.2, 209.4],
  ["M9", 264.2, 244.2],
  ["M9", 264.2, 248.4],
  ["M9", 264.2, 252.6],
  ["M9", 264.2, 291.72],
  ["M9", 264.2, 295.92],
  ["M9", 264.2, 300.12],
  ["M9", 264.2, 334.92],
  ["M9", 264.2, 339.12],
  ["M9", 264.2, 343.32],
  ["M9", 307.4, 19.56],
  ["M9", 307.4, 23.76],
  ["M9", 307.4, 27.96],
  ["M9", 307.4, 62.76],
  ["M9", 307.4, 66.96],
  ["M9", 307.4, 71.16],
  ["M9", 307.4, 110.28],
  ["M9", 307.4, 114.48],
  ["M9", 307.4, 118.68],
  ["M9", 307.4, 153.48],
  ["M9", 307.4, 157.68],
  ["M9", 307.4, 161.88],
  ["M9", 307.4, 201.0],
  ["M9", 307.4, 205.2],
  ["M9", 307.4, 209.4],
  ["M9", 307.4, 244.2],
  ["M9", 307.4, 248.4],
  ["M9", 307.4, 252.6],
  ["M9", 307.4, 291.72],
  ["M9", 307.4, 295.92],
  ["M9", 307.4, 300.12],
  ["M9", 307.4, 334.92],
  ["M9", 307.4, 339.12],
  ["M9", 307.4, 343.32],
]
