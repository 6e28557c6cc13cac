# Clock tree of the layout tool at the top

# The skew bound of the partitions (cts_options.tcl). The trunk from the
# west edge to the far tiles' pins also takes BUFx16f and BUFx24, which
# shortened the tree by 44 ps at placement: port paths lose a tenth of the
# latency to derates, at setup and at hold.
clock_tree_synthesis -max_skew 30 -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
