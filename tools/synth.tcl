lassign $argv top sdc out file_list
set blackboxes [lrange $argv 4 end]
set kit $env(PLATFORM_DIR)/lib/NLDM

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# A count by unit keeps every module and still optimizes across their borders, so that the
# total matches the flat run's. Its netlist is for counting only.
if {[info exists env(SYNTH_BY_UNIT)]} {
    set_keep_hierarchy -all -across
}

# LIBRARIES
# LVT comes first, so it sets the units and gives the registers and tie cells. SLVT is there for
# late paths. The SRAM views are in ns and pF, so they come last.
foreach vt {LVT SLVT} {
    read_liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $kit/$sram.lib
}

# CELLS
# Registers map to DFFHQN, whose scan twin SDFH the layout swaps in. DFFHQx4 and DFFLQx4 have no
# scan twin, the design has no falling-edge register or latch, and only the layout places scan
# flops. SLVT flops are barred, so that every register stays LVT.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
    DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
    *DFF*_ASAP7_75t_SL
}

# REGISTERS
# Registers keep their names and are neither joined nor dropped, so the RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set files [split [string trim [read [set list [open $file_list]]]] "\n"]
close $list
set options [list -top $top]
foreach box $blackboxes {
    lappend options -blackbox $box
}
# Parameters of the top (name=value), for the trial sizes of the slice.
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach parameter $env(SYNTH_PARAMETERS) {
        lappend options -parameter $parameter
    }
}
read_rtl {*}$options {*}$files
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
file mkdir $out
synthesize -stages $out/stages
write_hints $out/hints

# RESULTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks > $out/timing.txt
write_netlist $out/$top.v
