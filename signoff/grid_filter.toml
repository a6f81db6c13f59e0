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

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
