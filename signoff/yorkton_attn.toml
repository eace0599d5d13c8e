include = ["signoff/yorkton_attn.limits.toml", "signoff/yorkton_attn.sources.toml"]
design = "designs/yorkton_attn.json"
# The top's GDS holds eight slices, so its layout checks get twice the time.
patience = 2

[files]
synth = "build/yorkton_attn/synth.v"
def = "build/yorkton_attn/final.def"
gds = "build/yorkton_attn/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yorkton_attn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yorkton_attn.shift.sdc"]

[[macro]]
name = "attn_slice"
lef = "build/attn_slice/attn_slice.lef"
gds = "build/attn_slice/final.gds"
lib = { slow = "build/attn_slice/attn_slice_SS.lib", typical = "build/attn_slice/attn_slice_TT.lib", fast = "build/attn_slice/attn_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# rst_n in shift mode: test_mode hands it through the reset bypass to every
# register, so it is a scan-controlled input there, on the same budget as
# scan_en and test_mode (reg_rst_n has the register port's, the same)
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout"


# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bus_side.link_req", "u_regs.u_core_side.link_ack", "u_regs.u_core_side.irq_level"]
gated_by = ["test_mode"]
reason = "the register handshake's request and acknowledge and the interrupt level, each a level held until the far side answers, through a two-stage synchronizer; the synchronizers' reset gates take test_mode, which the test modes hold still, through the reset bypass"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset.u_reg_sync.stage*", "u_reset.u_reg_in_core_sync.stage*"]
reason = "reg_rst_n asserts at once at the clears of its synchronizer in each domain and is released through them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage*", "u_reset.u_core_in_reg_sync.stage*", "u_reset.g_slice_sync*"]
reason = "rst_n asserts at once at the clears of its synchronizers in each domain and for each slice and is released through them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bus_side.link_addr", "u_regs.u_bus_side.link_wdata", "u_regs.u_bus_side.link_we"]
reason = "held handshake data: the register side changes it only while no request is open, and the core reads it only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core_side.link_rdata"]
to = ["u_regs.u_bus_side.reg_rdata"]
reason = "held read data: the core loads it before raising its acknowledge, and the register side takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
reason = "the raw resets' assertion reaches the synchronous-reset registers through the synchronizers' clears and through the gates on fill_ready, res_valid and reg_ack; rst_n lasts at least 32 clk cycles and reg_rst_n at least 4 reg_clk cycles (interface, Resets), so a register that misses the first edge takes the reset on the next, and the release is synchronized"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan_in carries data only in scan shift, with scan_en high; in functional operation nothing takes it"
