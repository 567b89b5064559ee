include = "signoff/pme_slice_1g.limits.toml"
design = "designs/1g/pme_slice.json"

[files]
synth = "build/1g/pme_slice/synth/pme_slice.v"
def = "build/1g/pme_slice/layout/final.def"
gds = "build/1g/pme_slice/flow/results/asap7/pme_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1g/pme_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g/pme_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Both sides of the boundary register every port, so the partition is given 40% of the period
# inside and the top the rest.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops and stitches the chains; the RTL ties scan_out low"
