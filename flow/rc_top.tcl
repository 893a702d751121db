source $::env(PLATFORM_DIR)/setRC.tcl

# Over the partitions the top routes on M6 and M7 alone, and its long nets
# all cross them, so signal estimates take those layers.
set_wire_rc -signal -layers {M6 M7}
# Routed, the top's clock nets lay half their wire on M6 and M7 and half on
# M2 to M5, which M4 and M5 match within 10% in ohms and farads per micron.
set_wire_rc -clock -layers {M4 M5}
