source $::env(PLATFORM_DIR)/setRC.tcl

# Over the partitions the top routes on M6 and M7 alone, and its long nets
# all cross them, so signal estimates take those layers.
set_wire_rc -signal -layers {M6 M7}
