# CLOCK TREE
# The trunk is estimated on M5: the platform's clock wire default (51 ohm/um) is far above it.
# Small leaf clusters keep the leaf wires short, which took 35 ps off the worst hold miss
# at the ports and 4 ps off the worst setup path against clusters of 20 sinks over 40 um.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20
set_propagated_clock [all_clocks]
