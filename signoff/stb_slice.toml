include = "signoff/stb_slice.limits.toml"
design = "designs/stb_slice.json"

[files]
synth = "build/slice/synth/stb_slice.v"
def = "build/slice/results/asap7/stb_slice/base/6_final.def"
gds = "build/slice/results/asap7/stb_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stb_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/stb_sram_record_pkg.sv", "tb/fakeregfile_32x46.sv"]
# the stock timing without its placeholder power; each array is taken at 1.2 mW
lib = { slow = "build/slice/views/fakeregfile_32x46.lib", typical = "build/slice/views/fakeregfile_32x46.lib", fast = "build/slice/views/fakeregfile_32x46.lib" }

# port budgets of the slice, as shares of the period
[[timing.port]]
name = "*"
input_pct = [0, 35]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["lookup0_*", "lookup1_*", "lookup_fence", "rst_n"]
input_pct = [0, 40]

[[timing.port]]
name = ["drain_req_*", "drain_valid", "drain_addr*", "drain_data*", "drain_mask*", "drain_check*", "credit_return*", "slice_epoch*", "epoch_pending*", "event_*"]
output_pct = [0, 65]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*"]
modes = ["func"]
input_pct = [0, 50]

# scan, swapped and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into chains after placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode serves only the reset synchronizers, and the slice has none"
