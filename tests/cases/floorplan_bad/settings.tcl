# FLOORPLAN
set core_utilization 0.60
set core_aspect 2.0
set core_margin 1.08
set macro_halo 0.5

# PINS
set south_pin_layers {M4 M5}
set side_pin_layers {M4 M6}
set north_pin_layers {M5 M7}

# ROUTING
set signal_layers {M2 M8}
set clock_layers {M4 M7}

# SCAN
set scan_chains 12
