include = "signoff/gorgonea_sgl_deep_eco1.limits.toml"
design = "designs/gorgonea_sgl_deep_eco1.json"
patience = 3

[vars]
layout = "build/flow_deep_eco1/final.def"

# the patched RTL synthesized again, which the routed database took on
[files]
synth = "build/flow_deep_eco1/synth.v"
def = "$layout"
gds = "build/flow_deep_eco1/final.gds"

# ECO 1 on the derivative's routed database of release 1.1
[frozen]
start = "build/flow_deep/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_066381_",
  "rebuffer10196",
  "rebuffer17752",
  "rebuffer8545",
  "_075386_",
  "_075389_",
  "_088291_",
  "rebuffer2724",
  "g_lane[0].u_lane.u_segmenter.packet_age_aged$_DFF_P_",
  "g_lane[1].u_lane.u_segmenter.packet_age_aged$_DFF_P_",
  "u_pl_arb.first_beat_aged[0]$_DFF_P_",
  "u_pl_arb.first_beat_aged[1]$_DFF_P_",
]
reason = "the patched logic replaces a gate and the repair buffers on the paths that it rebuilds (_066381_, rebuffer10196, rebuffer17752, rebuffer8545), the timing repair resizes four cells and moves each within its row (_075386_, _075389_, _088291_, rebuffer2724), and the four new registers are sinks of existing clock leaves of their own lanes"

# ECO 1's own targets
# G1's case: the bus idles at most the 2 cycles of a boundary while a first
# beat and a payload credit are ready
[[goal]]
figure = "bench_grant_idle_cycles"
max = 2

# Set from the first run of this level (96 added, 4 removed, 4 moved). The
# patch brings 52 cells with its 4 registers and removes 4; the rest are the
# repairs' buffers. The start cells stay locked while new cells are placed,
# so only a resized cell can move.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_moved"
max = 6

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata"]
reason = "byte-address bits 1:0 are ignored, and no register has a field in the upper bits of the write data"

[[allow]]
what = "unread_input"
names = ["cpl_tag[0]", "cpl_tag[1]", "cpl_tag[2]", "cpl_tag[3]", "cpl_tag[4]", "cpl_tag[5]", "cpl_tag[6]", "cpl_tag[7]", "cpl_tag[8]"]
reason = "each destination's completions return in request order, so a lane matches beats to its requests without the sequence number"

[[allow]]
what = "unread_input"
names = ["xlt_fill_data[48]", "xlt_fill_data[49]", "xlt_fill_data[50]", "xlt_fill_data[51]", "xlt_fill_data[52]", "xlt_fill_data[53]", "xlt_fill_data[54]", "xlt_fill_data[55]", "xlt_fill_data[56]", "xlt_fill_data[57]", "xlt_fill_data[58]", "xlt_fill_data[59]", "xlt_fill_data[60]", "xlt_fill_data[61]", "xlt_fill_data[62]", "xlt_fill_data[63]"]
reason = "fills carry 48-bit addresses and lengths, so bits 63:48 of a fill beat are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "the core reset pin enters its own three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage"]
modes = ["func"]
reason = "the APB reset pin enters its own three-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge", "u_regs.irq_level", "u_regs.core_in_reset"]
reason = "the register handshake's request and acknowledge, the interrupt level and the core-in-reset level, each through a three-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_data", "u_regs.hold_word", "u_regs.hold_write"]
reason = "APB write data, address and direction are held while the request is up and taken by the core after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
to = ["u_regs.response_data"]
reason = "core read data is held while the acknowledge is up and taken by the APB side after its synchronized acknowledge rises"
