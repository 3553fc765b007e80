# Keep the buffer trees through global placement
# Timing-driven global placement first removes every buffer, which would bring back the reset and
# scan_en nets of thousands of pins that were split before placement, and the placer's repair stalls
# on nets that size (runs/place_2.rst). The removal is skipped for this stage only.
rename remove_buffers remove_buffers_everywhere
proc remove_buffers {args} {
    utl::info FLW 1050 "Keeping the buffer trees built before placement."
}
