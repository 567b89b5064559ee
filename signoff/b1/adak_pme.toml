include = ["signoff/adak_pme.limits.toml", "signoff/b0/adak_pme.power.toml", "signoff/adak_pme.common.toml"]
name = "adak_pme-b1"
design = "designs/b1/adak_pme.json"

# REVISION B1
# A metal-only ECO of B0's routed top on its spare cells (eco/b1). Its partitions are B0's, and its
# netlist is the ECO's layout netlist.
[files]
synth = "build/b1/adak_pme/synth/adak_pme.v"
def = "build/b1/adak_pme/layout/final.def"
gds = "build/b1/adak_pme/flow/results/asap7/adak_pme/base/6_final.gds"

[[macro]]
name = "pme_slice"
lef = "build/pme_slice/views/pme_slice.lef"
gds = "build/pme_slice/flow/results/asap7/pme_slice/base/6_final.gds"
lib = { slow = "build/pme_slice/views/pme_slice_slow.lib", fast = "build/pme_slice/views/pme_slice_fast.lib", typical = "build/pme_slice/views/pme_slice_typical.lib" }

[[macro]]
name = "pme_hub"
lef = "build/pme_hub/views/pme_hub.lef"
gds = "build/pme_hub/flow/results/asap7/pme_hub/base/6_final.gds"
lib = { slow = "build/pme_hub/views/pme_hub_slow.lib", fast = "build/pme_hub/views/pme_hub_fast.lib", typical = "build/pme_hub/views/pme_hub_typical.lib" }

# FROZEN BASE
# The cells, their places, the pins, the outline and the ports stay as in the base. The netlist too,
# except for the 19 spares that the change file takes and the six row_high flops whose D pin it moves.
# The layers listed are held as in the base. The ECO needs M1 to M5 and V1 to V4: the changed nets are
# routed on M2 to M5 and reach the cells' M1 pins through V1, whose M1 enclosures are M1 shapes, and
# their old wiring, which goes, lay on M2 to M5. V5 and up carry no changed net.
[frozen]
start = "build/adak_pme/layout/final.def"
keep = ["base_layers", "placement", "pins", "outline", "ports", "netlist"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["spare_g17_aoi21_0", "spare_g17_aoi21_1", "spare_g17_buf_0", "spare_g17_buf_1", "spare_g17_inv_0",
          "spare_g17_inv_1", "spare_g17_inv_2", "spare_g17_inv_3", "spare_g17_nand2_0", "spare_g17_nor2_0",
          "spare_g17_nor2_1", "spare_g38_aoi21_0", "spare_g38_aoi21_1", "spare_g38_inv_0", "spare_g38_inv_1",
          "spare_g40_aoi21_0", "spare_g40_aoi21_1", "spare_g40_inv_0", "spare_g40_inv_1",
          "u_config.row_high[0]$_DFF_P_", "u_config.row_high[2]$_DFF_P_", "u_config.row_high[6]$_DFF_P_",
          "u_config.row_high[8]$_DFF_P_", "u_config.row_high[9]$_DFF_P_", "u_config.row_high[11]$_DFF_P_"]
reason = "the spares that the change file takes are rewired from their tie cells into the new logic, and six row_high flops take their D input from it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change file's 49 nets: 19 new ones, 11 that gain or lose a pin and the 19 tie nets of the spares taken
[[goal]]
figure = "nets_rerouted"
max = 49
