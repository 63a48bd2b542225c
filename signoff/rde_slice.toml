include = "signoff/rde_slice.limits.toml"
design = "designs/rde_slice.json"

# The run whose activity gives power, and its quiet or steady window. The
# idle figure comes from -D power_test=idle.
[vars]
power_test = "workload"

[files]
synth = "build/rde_slice/synth.v"
odb = "build/rde_slice/final.odb"
gds = "build/rde_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rde_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rde_slice_shift.sdc"]

# Every port is registered on both sides of the boundary, and the spine's
# side of each crossing takes 300 ps. In shift the outside has 40%.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.020, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into eight chains after global placement"

[[allow]]
what = "constant_output"
names = ["res_data[47]"]
reason = "bit 47 of a result is the sign of its BF16 scale, which is a magnitude and always 0"

[[allow]]
what = "unread_input"
names = ["blk_data[47]"]
reason = "bit 47 of a block is the sign of its BF16 scale, which the decoder ignores because a scale is a magnitude"

# The slice driven at its own ports by an eager spine. The top holds ing_ready
# low until every slice has returned its four block credits, so only this bench
# sends blocks while those credits are still coming back.
[[extra_bench]]
top = "slice_tb"
files = ["tb/rde_model.sv", "tests/slice_tb.sv"]
plusargs = [
  "+test=credits +seed=1",
  "+test=credits +seed=2",
  "+test=stalls +seed=3",
  "+test=flush +seed=4",
  "+test=pipeline +seed=5",
  "+test=reset +seed=6",
  "+test=reset +seed=7",
]

[power]
workload = "test=$power_test"
from_ns = "${power_test}_start_ns"
to_ns = "${power_test}_end_ns"

# OWN CHECKS
# Each own check is seen to fail on a planted fault.
[[fault]]
patch = "tests/wb_latency/fault_lost_row_write.patch"
command = "make wb-latency"
says = "WB_LATENCY FAIL"
