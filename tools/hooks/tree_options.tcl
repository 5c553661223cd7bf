# TREE BUILDER
# Without a bound the tree builder spends skew on timing. Inverters are left out, so that the
# tree holds buffers alone.
lappend ::tree_options -max_skew $::max_clock_skew -no_inverters
