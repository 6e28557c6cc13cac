# Clock tree of the layout tool. Its builder spends skew on data paths
# unless -max_skew bounds it; 40 ps is about 5% of the period.
clock_tree_synthesis -max_skew 40
