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

# spine-facing ports: the top's spine register sits next to the slice, so 40% of the
# period is outside and 60% is the slice's own
[[timing.port]]
name = ["rst_n", "wave_*", "bist_*", "scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# the core link keeps its functional budget in scan shift
[[timing.port]]
name = ["core_*"]
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

# The limits add their 3 mW to each SRAM on top of the 3.1 mW of its Liberty (clock pin and
# leakage), so power and ir count each SRAM at about 6.1 mW. No key replaces a kit macro's
# Liberty power, so the slice's drop is read on that higher figure.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"
