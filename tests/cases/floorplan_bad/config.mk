export DESIGN_NAME       = pme_slice
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export MAX_ROUTING_LAYER = M7
