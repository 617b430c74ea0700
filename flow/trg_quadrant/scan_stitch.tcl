# ------------------------------------------------------------------
# scan_stitch.tcl                   trg_quadrant scan chains
# ------------------------------------------------------------------
source flow/common/scan.tcl

# Four chains, stitched by location once the cells have places
set lengths [scan_stitch \
  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} \
  {*meta*}]
puts "scan: chains of $lengths flops"
