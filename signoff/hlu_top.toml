include = ["signoff/hlu_top.limits.toml", "signoff/hlu_top_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/hlu_top/1_synth.v"
odb = "build/hlu_top/6_final.odb"
gds = "build/hlu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hlu_top_func.sdc", "constraints/hlu_top_common.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hlu_top_mbist.sdc", "constraints/hlu_top_common.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hlu_top_shift.sdc", "constraints/hlu_top_common.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# the hardened loader slice, eight copies
[[macro]]
name = "hlu_slice"
lef = "build/hlu_slice/hlu_slice.lef"
gds = "build/hlu_slice/6_final.gds"
lib = { slow = "build/hlu_slice/hlu_slice_slow.lib", fast = "build/hlu_slice/hlu_slice_fast.lib", typical = "build/hlu_slice/hlu_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"
