# ----------------------------------------------------------------------
# layer_rc.tcl                    Wire parasitics for the estimates
# ----------------------------------------------------------------------
# The platform's values first, for the layers that carry no signal, then
# the values fitted to the routed extraction of the top.
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
