include = "signoff/ddf_top.limits.toml"
design = "design.json"
patience = 4

# the top's layout and the hardened slice's views and layout, as the flows write them
[vars]
top_build = "build/ddf_top"
slice_views = "build/ddf_slice/views"
slice_gds = "build/ddf_slice/6_final.gds"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddf_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "ddf_slice"
lef = "$slice_views/ddf_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/ddf_slice_slow.lib", typical = "$slice_views/ddf_slice_typical.lib", fast = "$slice_views/ddf_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"
