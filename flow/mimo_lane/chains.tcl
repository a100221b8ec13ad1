# Lane chains: four stripes from west to east, each running up the west half
# of its stripe and back down the east half, so that both ends lie near the
# pin edge
set domains [dict create eq_clk [scan_flops_of eq_clk]]
set stages [first_stages $domains]
set chains {}
set index 0
foreach stripe [split_flops [dict get $domains eq_clk] x 4] {
  lassign [split_flops $stripe x 2] up down
  set order [concat [serpentine $up y 1 2.16] [serpentine $down y 0 2.16]]
  dict set chains $index [end_clear_of $order $stages]
  incr index
}
