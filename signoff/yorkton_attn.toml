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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "u_slice_*/scan_in*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, with a lockup latch in front of each slice's scan inputs but the first slice's"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan chains where a chain leaves a slice or changes clock; they are transparent in the low phase of the launching clock and only carry scan data"
