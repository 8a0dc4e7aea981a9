include = ["signoff/hlu_top.limits.toml", "signoff/hlu_top_bumps.toml"]
design = "design.json"
patience = 4

# the early drop runs on the placed top: -D top_stage=3_place
[vars]
top_stage = "6_final"

[files]
synth = "build/hlu_top/1_synth.v"
odb = "build/hlu_top/$top_stage.odb"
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

# Each slice draws its eight SRAMs at the specification's 3 mW and its other cells at the
# 18.56 mW of its own sign-off run (slice-signoff-5). That run's 67.43 mW is not used, since it
# holds each SRAM at the 3.1 mW of its Liberty plus the 3 mW that the slice's limits add.
# make top-ir-early fails when this figure no longer follows the slice's run.
[power]
macro_mw.hlu_slice = 42.56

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

# The setup false path from scan_in in func and mbist makes scan_in an asynchronous input there.
# Each scan_in[N] below 128 reaches only a slice's scan_in pin and through it the first SI of that
# slice chain, and scan_en at 0 keeps every scan flop on D, so nothing is captured from it in these
# modes. make scan-chains proves this from the routed databases and the scan flops' Liberty
# functions; shift times the same paths in full.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["gen_slice[*].u_slice.scan_in"]
modes = ["func", "mbist"]
reason = "scan_in reaches only the first scan input (SI) of each chain, which scan_en at 0 deselects in func and mbist; proved by make scan-chains, and timed in shift"

# Request bits 43:1 carry no field of any packet kind: the only writable register takes bit 0,
# and the interface ignores fields it does not list (Giewont-HLU interface, Request packets).
[[allow]]
what = "unread_input"
names = ["disp_req_data[1]", "disp_req_data[2]", "disp_req_data[3]", "disp_req_data[4]", "disp_req_data[5]", "disp_req_data[6]", "disp_req_data[7]", "disp_req_data[8]", "disp_req_data[9]", "disp_req_data[10]", "disp_req_data[11]", "disp_req_data[12]", "disp_req_data[13]", "disp_req_data[14]", "disp_req_data[15]", "disp_req_data[16]", "disp_req_data[17]", "disp_req_data[18]", "disp_req_data[19]", "disp_req_data[20]", "disp_req_data[21]", "disp_req_data[22]", "disp_req_data[23]", "disp_req_data[24]", "disp_req_data[25]", "disp_req_data[26]", "disp_req_data[27]", "disp_req_data[28]", "disp_req_data[29]", "disp_req_data[30]", "disp_req_data[31]", "disp_req_data[32]", "disp_req_data[33]", "disp_req_data[34]", "disp_req_data[35]", "disp_req_data[36]", "disp_req_data[37]", "disp_req_data[38]", "disp_req_data[39]", "disp_req_data[40]", "disp_req_data[41]", "disp_req_data[42]", "disp_req_data[43]"]
reason = "bits 43:1 of a request packet are no field of any kind; the only writable register bit is bit 0"

# Response bits 37:32 are no field of any response kind and are zero (Giewont-HLU interface,
# Response packets).
[[allow]]
what = "constant_output"
names = ["disp_rsp_data[32]", "disp_rsp_data[33]", "disp_rsp_data[34]", "disp_rsp_data[35]", "disp_rsp_data[36]", "disp_rsp_data[37]"]
reason = "bits 37:32 of a response packet are no field of any kind and are always zero"

