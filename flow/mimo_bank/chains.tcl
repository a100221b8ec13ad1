# Spine chains: chain 32 takes the ch_clk registers of the ingress and the
# staging write side, chains 33 to 35 the eq_clk registers of the spine in
# three bands from south to north. Each runs from the west edge, where
# scan_in enters, to the east edge, where scan_out leaves.
set domains [dict create eq_clk [scan_flops_of eq_clk] ch_clk [scan_flops_of ch_clk]]
set stages [first_stages $domains]
set chains {}
dict set chains 32 [end_clear_of [serpentine [dict get $domains ch_clk] x 1 2.16] $stages]
set index 33
foreach band [split_flops [dict get $domains eq_clk] y 3] {
  dict set chains $index [end_clear_of [serpentine $band x 1 2.16] $stages]
  incr index
}
