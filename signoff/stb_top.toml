include = "signoff/stb_top.limits.toml"
design = "designs/stb_top.json"

[files]
synth = "build/top/synth/stb_top.v"
def = "build/top/results/asap7/stb_top/base/6_final.def"
gds = "build/top/results/asap7/stb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stb_top_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/stb_sram_record_pkg.sv", "tb/fakeregfile_32x46.sv"]

[[macro]]
name = "stb_slice"
lef = "build/slice/abstract/stb_slice.lef"
gds = "build/slice/results/asap7/stb_slice/base/6_final.gds"
lib = { slow = "build/slice/abstract/stb_slice_slow.lib", typical = "build/slice/abstract/stb_slice_typical.lib", fast = "build/slice/abstract/stb_slice_fast.lib" }

# scan, swapped and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into chains after placement"
