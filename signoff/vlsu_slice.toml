include = "signoff/vlsu_slice.limits.toml"
design = "designs/vlsu_slice.json"

[files]
synth = "build/slice/results/asap7/vlsu_slice/base/1_2_yosys.v"
odb = "build/slice/final/vlsu_slice.odb"
gds = "build/slice/final/vlsu_slice.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/vlsu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# PORT BUDGETS
# As in the slice's SDC, from flat timing of both routed levels: the spine ports keep 70%
# of the cycle where the top's path fits in the rest, the lane ports the specification's
# 366 ps outside the block plus the top's path from the die edge.
[[timing.port]]
name = "spine_sreq_*"
modes = ["func"]
input_ns = [0.0, 0.305]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "spine_ctl_*"
modes = ["func"]
input_ns = [0.0, 0.260]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "spine_preq_*"
modes = ["func"]
output_ns = [0.0, 0.265]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "spine_srd_*"
modes = ["func"]
output_ns = [0.0, 0.305]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_st_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.391]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_ld_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.391]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.391]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.244]
output_ns = [0.0, 0.244]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "vlsu_addr_gen"
text = ["increment <= load_wrap ? load_wrap_increment"]
reason = "a generator would load a wrap increment only for a first element index of 62 or 63, but the start index is the rotation, which is 0 in the arbitrated mode and at most 14 in family 5, the only cases with one-sequence blocks"
