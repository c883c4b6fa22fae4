# The router's tree builder may skew registers on purpose for setup, which
# the tile's port budgets and the top's balance do not allow. None is asked.
lappend cts_options -useful_skew 0 -may_skew 0
