include = "signoff/gorgonea_sgl_deep.limits.toml"
design = "designs/gorgonea_sgl_deep.json"
patience = 3

[vars]
layout = "build/flow_deep/final.def"

[files]
synth = "build/flow_deep/synth.v"
def = "$layout"
gds = "build/flow_deep/final.gds"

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
