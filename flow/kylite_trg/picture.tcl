# ----------------------------------------------------------------------
# picture.tcl                     DEF of the placed top for its picture
# ----------------------------------------------------------------------
read_db $::env(TOP_PLACED)

# Taps are left out, since their outlines would cover the whole die
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} { odb::dbInst_destroy $inst }
}
write_def $::env(TOP_PICTURE_DEF)
