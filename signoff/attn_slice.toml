include = "signoff/attn_slice.limits.toml"
design = "designs/attn_slice.json"

[files]
synth = "build/attn_slice/synth.v"
def = "build/attn_slice/final.def"
gds = "build/attn_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout"

# Port budgets as the slice's constraints derive them from the floorplan
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rd_*"]
modes = ["func", "shift"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["fill_*", "lane_*", "tol_*", "inj_*", "rst_n", "res_pull"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["bank_rdata", "score_flag*", "out_flag*", "res_word*", "out_loaded", "out_busy"]
modes = ["func", "shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_pct = [0.0, 50.0]

# scan_out leaves through a lockup latch that opens in the low phase
[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 25.0]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice takes its reset already synchronized from the top and has no reset synchronizer to bypass; the port stays so that both levels share one scan port set"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ends each scan chain of the slice, transparent in the low phase of clk, so the next slice or the top may clock the chain late; it carries scan data only"
