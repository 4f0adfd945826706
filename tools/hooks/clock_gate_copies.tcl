# The tree builder may copy integrated clock gates next to their registers, and proves each copy.
lappend ::clock_tree_options -clone_clock_gates
