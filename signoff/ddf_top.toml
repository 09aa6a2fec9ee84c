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

# ports that the interface defines but the filter does not read or drive
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "only address bits 7:2 select a register; bits 31:8 and 1:0 are ignored (Interface, section Register map)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "an address phase needs only htrans[1], and every access is taken as a single 32-bit transfer (Interface, section Ports)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the only writable register, ERRINJ, takes bit 0 and bits 6:4; other bits of a write are ignored (Interface, section Register map)"

[[allow]]
what = "unread_input"
names = ["vrsp_status[1]", "vrsp_status[2]", "vrsp_status[3]", "vrsp_status[4]", "vrsp_status[5]"]
reason = "status bits 5:1 of a verify response are reserved and ignored by the filter (Interface, section Ports)"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every transfer gets an OKAY response (Interface, section Register map)"

# clock-domain crossings between core_clk and fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.inj_request", "u_ahb.read_request", "u_counters.inj_acknowledge", "u_counters.read_acknowledge", "u_reset.gen_ready[6].copy"]
reason = "request and acknowledge of the register read and the error injection, and the core's ready flag, each through two ddf_sync stages (Interface, section Register map)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage1"]
reason = "asserted asynchronously at the pin and synchronized to core_clk (Interface, section Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_reset.u_fabric_sync.stage1"]
reason = "asserted asynchronously at the pin and synchronized to fabric_clk (Interface, section Clocks and resets)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.read_address"]
to = ["u_counters.read_acknowledge", "u_counters.read_data"]
reason = "the register number is held from the read request until its acknowledge, and the core samples it only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.inj_slice"]
to = ["u_counters.inj_select"]
reason = "the slice number is held while the injection request is pending, and the core samples it only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.read_data"]
to = ["u_ahb.ahb_hrdata"]
reason = "the copy of the register is held from the acknowledge until the next request, and the fabric side loads it only behind the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["gen_slice[*].u_slice.scan_in"]
reason = "scan data enters the slices' chains only while scan_en is high, in the shift mode; in the functional mode the slices' scan multiplexers, inside the hardened slice and so out of reach of case analysis, hold it off"
