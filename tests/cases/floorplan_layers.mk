# Slice settings with routing above M5
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M6
export IO_PLACER_V = M5
