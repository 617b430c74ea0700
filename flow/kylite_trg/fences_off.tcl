# ----------------------------------------------------------------------
# fences_off.tcl                  The frame-control copies' fences taken off
# ----------------------------------------------------------------------
# Sourced ahead of the clock tree. The fences (frame_copies.tcl) have
# served once the placement is legal, and the copies' cells stay where
# it put them. With the fences kept, the antenna repair's legalisation
# after the first ECO's route stopped on signal 11 inside the detailed
# placer (run t27); later legalisations only place new and resized
# cells round the copies.
set fence_count 0
foreach region [[ord::get_db_block] getRegions] {
  if {![string match frame_copy_* [$region getName]]} continue
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
  incr fence_count
}
puts "fences_off: $fence_count frame-control fences taken off"
