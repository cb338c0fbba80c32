include = ["signoff/jorhat_fre.limits.toml", "signoff/jorhat_fre.sources.toml", "signoff/jorhat_fre_eco.frozen.toml"]
design = "eco/design.json"

# release 1.1 is the 1.0.1 database with the ECO of eco/narrow_range.patch
[vars]
base = "build/jorhat_fre"
eco = "build/eco/jorhat_fre"

[files]
synth = "build/eco/synth/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# The ECO's targets come from the patch's synthesized cones (make eco: build/eco/jorhat_fre/cones.log):
# 28 endpoints change, their new cones hold 234 cells with 68 leaves, and 70 synthesized cells lie only
# in their old cones. Cells added are the new cones with a fifth more for repair buffers, cells removed
# the old cones with half again for the layout's repair and hold buffers on them, and rerouted nets the
# new cones' outputs, leaves and endpoints with half again for neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 281

[[goal]]
figure = "cells_removed"
max = 105

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 495

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's macros, simulated by the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/models/fakeregfile_128x64.sv"]

# coverage: points that no legal input reaches
[[coverage.exclude]]
module = "fre_cdf"
text = ["default: begin"]
reason = "the state register holds only the six codes of state_t: it is loaded from them alone and reset to STARTUP"

[[coverage.exclude]]
module = "fre_cdf"
text = ["else if (elapsed == 11'd21)"]
reason = "WAIT ends without a build only for a frame of no counted beats, and a counted frame holds at least its start-of-frame beat; the count wraps to 0 only beyond the largest legal frame of 8,192 lines of 3,840 beats"

[[coverage.exclude]]
module = "fre_regs"
text = ["default: ;"]
reason = "staging_addr admits only mapped staging addresses, and every one outside the table groups is an item of the outer case"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by placement after synthesis"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_req", "u_shadow.commit_ack", "u_shadow.frame_dropped", "u_shadow.pix_defaults", "u_shadow.swap_skipped"]
reason = "commit request and acknowledge of the four-phase handshake, and pixel-domain status levels that change only at a copy or a sticky set, each synchronised by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.stage_*"]
to = ["u_shadow.*"]
reason = "staged coefficients are held in the register domain from the commit request until its acknowledge, and the shadow registers load them only through the shadow clock gate, which the synchronised request opens"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_rst.meta"]
modes = ["func"]
reason = "asynchronous pixel-domain reset input, asserted asynchronously and released through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst.meta"]
modes = ["func"]
reason = "asynchronous register-domain reset input, asserted asynchronously and released through its own synchroniser"

# power and drop come from a window inside odd lines, where both chroma predictors run,
# because on an 8K odd line the load lasts far longer than on-die decoupling can average
[power]
workload = "test=workload"
from_ns = "odd_from_ns"
to_ns = "odd_to_ns"
