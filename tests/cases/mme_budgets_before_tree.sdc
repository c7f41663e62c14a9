# The constraints read as before the clock tree. The arrival helper then finds no propagated clock and
# counts every budget from the ideal clock edge, which a routed reading must refuse.
set ::clock_tree_built 0
source constraints/mme.sdc
