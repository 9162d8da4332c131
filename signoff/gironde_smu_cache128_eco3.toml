# ECO 3 on release 1.6, the large-cache derivative: resolve_base stored with the rast_last beat
include = "signoff/gironde_smu_cache128.limits.toml"
design = "$design"

[vars]
build = "build"
# the locked bench runs on the same sources with -D design=eco/eco3/design-cache128-locked.json
design = "eco/eco3/design-cache128.json"

[files]
synth = "$build/cache128/eco3/synth/gironde_smu.v"
def = "$build/cache128/eco3/final/gironde_smu.def"
gds = "$build/cache128/eco3/final/gironde_smu.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Own behavioural models with the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Resolve beats are 16-byte aligned, so the low address bits are tied low
[[allow]]
what = "constant_output"
names = ["rsv_addr[0]", "rsv_addr[1]", "rsv_addr[2]", "rsv_addr[3]"]
reason = "every resolve beat is 128 bits wide and 16-byte aligned, so rsv_addr[3:0] are always zero"

# Register handshake between cfg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the register handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_addr", "u_regs.held_wdata", "u_regs.held_write"]
reason = "held stable by the cfg end while the request level is high; the core samples them only once the synchronised request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
to = ["u_regs.reg_rdata"]
reason = "read data held by the core end while the acknowledge level is high; the cfg end loads reg_rdata only once the synchronised acknowledge has risen"

# The ECO starts from the large-cache derivative's final layout and keeps it
[frozen]
start = "$build/cache128/final/gironde_smu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_depth.u_input.entry_base_q*", "u_depth.u_input.eco3_clock_gate*"]
reason = "the 56 new base registers and their four clock gates, copies of the tile registers' gates on the same clock nets, are the added sinks and cells of the clock tree; the edit removes and moves no cell"

# No start cell moves, and the edit with its repair stays a small change
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 300
