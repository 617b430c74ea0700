# ----------------------------------------------------------------------
# detail_route_pre.tcl            Settings before detailed routing
# ----------------------------------------------------------------------
# The antenna repair on the global routes lifted the SRAM chains' marks
# to reach them with diodes and set them again. They are set once more
# here, so that nothing after the route can buffer a chain.
source [file join [file dirname [info script]] sram_chains.tcl]
hold_sram_chains 1
