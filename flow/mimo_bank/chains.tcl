# Spine chains: chain 32 takes the ch_clk registers of the ingress and the
# staging write side, chains 33 to 35 the eq_clk registers of the spine.
# Each runs from the west edge, where scan_in enters, to the east edge,
# where scan_out leaves.
set domains [dict create eq_clk [scan_flops_of eq_clk] ch_clk [scan_flops_of ch_clk]]
set stages [first_stages $domains]
set chains {}
dict set chains 32 [end_clear_of [serpentine [dict get $domains ch_clk] x 1 2.16] $stages]

# The eq_clk chains take one clock group after another (the flops below one
# clock gate, or the ungated ones), groups in order of their mean x. Chains
# stitched by position alone crossed between groups whose clocks differ by
# up to 100 ps at almost every link, and each such link needed a hold
# buffer. Now only the few links from one group to the next do.
set groups {}
foreach flop [dict get $domains eq_clk] {
  dict lappend groups [clock_group $flop] $flop
}
set keyed {}
dict for {group flops} $groups {
  set x [tcl::mathop::+ {*}[lmap flop $flops {lindex [flop_centre $flop] 0}]]
  lappend keyed [list [expr {$x / [llength $flops]}] $group]
}
set ordered {}
foreach item [lsort -real -index 0 $keyed] {
  lappend ordered {*}[serpentine [dict get $groups [lindex $item 1]] x 1 2.16]
}
puts "Spine eq_clk scan flops: [llength $ordered] in [dict size $groups] clock groups"
set count [llength $ordered]
for {set part 0} {$part < 3} {incr part} {
  set first [expr {$part * $count / 3}]
  set last [expr {($part + 1) * $count / 3 - 1}]
  dict set chains [expr {33 + $part}] [end_clear_of [lrange $ordered $first $last] $stages]
}
