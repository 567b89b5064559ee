source [file join [file dirname [info script]] adak_pme.core.sdc]

# VIEWS OF THE TOP
# The top's own LEF and Liberty are written with the functional clocks alone. The flow's SDC adds
# scan_clk on both clock ports, and the timing-model writer relates every path of a clock with two
# source pins to the first of them: a view written with it carried core_clk arcs at the fab_clk ports
# (rpt_data, rpt_valid, scan_out[22], rpt_ready, scan_in[22], fab_rst_n) that the layout does not
# have, which a chip timing the view in functional mode would read as crossings. Shift runs on the
# same clock pins, so the functional arcs serve the chip's shift timing too.
