# The router's tree builder spends skew on timing unless a limit bounds it, and aims at a slew of its own.
lappend ::clock_tree_options -max_skew $::clock_skew_target -max_slew $::clock_slew_target
