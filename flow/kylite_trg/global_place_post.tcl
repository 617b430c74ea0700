# ----------------------------------------------------------------------
# global_place_post.tcl           After global placement
# ----------------------------------------------------------------------
# The frame-control copies move into their fences first, so that the
# scan stitch, which orders the top's registers by place, sees them
# where they will stay.
source [file join [file dirname [info script]] frame_copies.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
