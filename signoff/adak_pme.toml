include = ["signoff/adak_pme.limits.toml", "signoff/$revision/adak_pme.power.toml", "signoff/adak_pme.common.toml"]
name = "adak_pme$variant"
design = "$designs/adak_pme.json"

# REVISION
# B0 by default. make REV=a0 gives A0's design, slice, power and build folder, and the name that keeps
# its records apart. The hub is the same in both revisions and is built once, in build/.
[vars]
revision = "b0"
variant = ""
designs = "designs"
build = "build"

[files]
synth = "$build/adak_pme/synth/adak_pme.v"
def = "$build/adak_pme/layout/final.def"
gds = "$build/adak_pme/flow/results/asap7/adak_pme/base/6_final.gds"

[[macro]]
name = "pme_slice"
lef = "$build/pme_slice/views/pme_slice.lef"
gds = "$build/pme_slice/flow/results/asap7/pme_slice/base/6_final.gds"
lib = { slow = "$build/pme_slice/views/pme_slice_slow.lib", fast = "$build/pme_slice/views/pme_slice_fast.lib", typical = "$build/pme_slice/views/pme_slice_typical.lib" }

[[macro]]
name = "pme_hub"
lef = "build/pme_hub/views/pme_hub.lef"
gds = "build/pme_hub/flow/results/asap7/pme_hub/base/6_final.gds"
lib = { slow = "build/pme_hub/views/pme_hub_slow.lib", fast = "build/pme_hub/views/pme_hub_fast.lib", typical = "build/pme_hub/views/pme_hub_typical.lib" }
