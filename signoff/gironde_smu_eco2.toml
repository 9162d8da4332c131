# ECO 2 sign-off configuration: ALWAYS depth function and id version 2, metal-only on the spare-cell base
include = "signoff/gironde_smu_eco2.limits.toml"
design = "eco/eco2/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco2/synth/gironde_smu.v"
def = "$build/eco2/final/gironde_smu.def"
gds = "$build/eco2/final/gironde_smu.gds"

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

# The ECO starts from the base's final layout and changes wires and vias only
[frozen]
start = "$build/spares/final/gironde_smu.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_c75_9"]
reason = "a metal-only change: every cell, fill included, stays as placed and sized, and M8, M9 and the vias V7 to V9 keep the base's shapes; the spare flop that takes control bit 2 joins cfg_depth_leq's leaf net of the clock tree as its one added sink"

# No cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edit connects 19 spare outputs to new nets and moves pins of 41 existing nets, 60 in all
[[goal]]
figure = "nets_rerouted"
max = 60
