# Cells placed by hand

# Keep the kit cells of the RTL
# The scan hookup buffers, the clock forwarding buffers and the receive clock
# mux are named by the constraints and by scan stitching, the delay ahead of
# the spi_sclk synchronizer sets the window that the interface gives, and the
# forwarded clocks' delay sets their edges against clk, so buffer removal and
# repair must leave them as written.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(^|[./])u_(scan_out_[0-9]+|buf|fwd_delay|mux|pin_mux|sclk_delay)$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "keep_cells: $kept kit cells kept"
