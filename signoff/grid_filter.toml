include = ["signoff/grid_filter.limits.toml", "signoff/grid_filter.power.toml"]
design = "design.json"

[files]
synth = "build/grid_filter/synth.v"
def = "build/grid_filter/final.def"
gds = "build/grid_filter/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grid_filter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grid_filter.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "grid_tile"
lef = "build/grid_tile/grid_tile.lef"
gds = "build/grid_tile/final.gds"
lib = { slow = "build/grid_tile/grid_tile_slow.lib", typical = "build/grid_tile/grid_tile_typical.lib", fast = "build/grid_tile/grid_tile_fast.lib" }
report = "build/signoff/grid_tile/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location in the layout flow"

# SCAN PORTS IN THE FUNCTIONAL MODE
# scan_en is 0 there, so the scan ports reach only deselected SI pins and carry
# only a token budget; the shift mode holds them to the specification's 5 ns.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_refresh.request", "u_register_block.acknowledge"]
reason = "the four-phase handshake of the configuration refresh, each direction through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
to = ["u_core_reset.u_sync.stage1", "u_apb_reset.u_sync.stage1"]
reason = "outside pins, asynchronous to both clocks, sampled by a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "qualified"
from = ["u_config_refresh.status_hold", "u_register_block.config_hold"]
reason = "hold registers that stay stable while the handshake's request or acknowledge is high; the copy is loaded only on the synchronized edge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "src_data[224]", "src_data[225]", "src_data[226]", "src_data[227]", "src_data[228]", "src_data[229]", "src_data[230]", "src_data[231]", "src_data[232]", "src_data[233]", "src_data[234]", "src_data[235]", "src_data[236]", "src_data[237]", "src_data[238]", "src_data[239]", "src_data[240]", "src_data[241]", "src_data[242]", "src_data[243]", "src_data[244]", "src_data[245]", "src_data[246]", "src_data[247]"]
reason = "the interface ignores apb_paddr[1:0] and register bits above 23, and the specification uses only the top byte of a source record's free mass (the occupied mass and the low byte are not needed)"
