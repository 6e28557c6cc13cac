# Clock tree of the layout tool. Its builder spends skew on data paths
# unless -max_skew bounds it. Sign-off holds port registers to 30 ps of
# the mean arrival on ASAP7, and a bound of 40 ps let input registers of a
# tile arrive 67 ps early.
clock_tree_synthesis -max_skew 30
