source [file join [file dirname [info script]] spare_check.tcl]

# supply pins of the cells that placement added
# the port and repair buffers arrive without supply connections, and the stock flow joins them only at the end
global_connect
