# TREE
# The tree builder spends skew on timing unless -max_skew bounds it. The tree gets no non-default rule:
# the rule would list only M1 to M7, and a DEF reader with the kit's full stack refuses it.
proc build_clock_trees {root_buffer buffers max_skew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -apply_ndr none
}

proc balance_clock_trees {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# ROUTER MARKERS
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}
