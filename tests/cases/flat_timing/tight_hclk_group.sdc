# Bad input for the flat timing check: bound every path between hclk
# registers to 50 ps. Such paths then fall in a path group of their own, so
# that the worst path between registers is in none of the clocks' groups and
# the check must take the worst over all groups to see the miss.
set_max_delay 50 -from [get_clocks hclk] -to [get_clocks hclk]
