# FLOORPLAN
# The core outline was frozen with the RTL, at 53.9% of the frozen netlist.
set core_utilization 0.54
set frozen_core {288.900 144.450}        ;# width and height, um
set core_aspect 2.0                      ;# width over height
set core_margin 1.08                     ;# die edge to core, four rows
set macro_halo 1.0

# PINS
set south_pin_layers {M5 M7}
set side_pin_layers {M4 M6}
set north_pin_layers {M5 M7}

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# SCAN
set scan_chains 16
