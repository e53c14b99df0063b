# CLOCK TREE
# laypnr's tree builder takes a slew aim and a skew bound of its own. It also
# copies clock gates down the tree when asked, which OpenROAD's builder does
# not, so the call stands here.
proc build_clock_tree {slew skew} {
  clock_tree_synthesis -max_slew $slew -max_skew $skew -clone_clock_gates
}
