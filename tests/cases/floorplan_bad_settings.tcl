# Partition settings with a signal layer above M6 and a pin channel over 12 um
source flow/settings/atu_port.tcl
set max_routing_layer M7
set pin_channel 14.0
