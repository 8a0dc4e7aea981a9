include = "signoff/hlu_slice.limits.toml"
design = "designs/hlu_slice.json"

[files]
synth = "build/hlu_slice/1_synth.v"
odb = "build/hlu_slice/6_final.odb"
gds = "build/hlu_slice/6_final.gds"

# functional traffic, at-speed MBIST and scan shift
[[mode]]
name = "func"
sdc = ["constraints/hlu_slice_func.sdc", "constraints/hlu_slice_common.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hlu_slice_mbist.sdc", "constraints/hlu_slice_common.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hlu_slice_shift.sdc", "constraints/hlu_slice_common.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"
