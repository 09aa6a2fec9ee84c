include = "signoff/ddf_slice.limits.toml"
design = "designs/ddf_slice.json"

[files]
synth = "build/ddf_slice/1_synth.v"
odb = "build/ddf_slice/6_final.odb"
gds = "build/ddf_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddf_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# slice port budgets, one set for all eight placements
[[timing.port]]
name = "*"
input_ns = [0.020, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["vq_entry[5]"]
reason = "the entry field is six bits wide for TRACKER_DEPTH up to 40; at the built depth of 22 its top bit is always 0"

[[allow]]
what = "unread_input"
names = ["vs_status[1]", "vs_status[2]", "vs_status[3]", "vs_status[4]", "vs_status[5]"]
reason = "status bits 5:1 of a verify response are reserved and ignored by the filter (Interface, section Ports)"
