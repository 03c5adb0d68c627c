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

# register port: only the widest writable field is held
[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable register field has eight bits, so the bridge holds only reg_wdata[7:0]; the port keeps the 32-bit width of the register interface"

# clock-domain crossings of the register bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_level", "u_reg_bridge.acknowledge_level"]
reason = "four-phase handshake of the register bridge: the request level enters the clk domain and the acknowledge level the reg_clk domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_reset_sync.stage1", "u_reset_control.u_core_reset_sync.stage2"]
reason = "core reset: asserted asynchronously, released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_control.u_register_reset_sync.stage1", "u_reset_control.u_register_reset_sync.stage2"]
reason = "register-port reset: asserted asynchronously, released through a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.u_core_reset_sync.stage2", "u_reset_control.u_register_reset_sync.stage2"]
reason = "each domain sees the other's synchronized reset only through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_address", "u_reg_bridge.hold_write", "u_reg_bridge.hold_write_data"]
reason = "request fields held in the reg_clk domain from the start of an access until its acknowledge; the clk side uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_hold"]
to = ["u_reg_bridge.reg_rdata"]
reason = "read data held in the clk domain until the request falls; reg_rdata loads it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan inputs of the slices' chains, untimed in func mode, where scan_en is 0 and every scan flop takes its functional input; the shift mode times them against clk"
