# layer adjustments
# The top's rows are sparse, so the platform's small reserve serves them, and the channels
# between the partitions, which carry the merge and link interfaces at up to about 90 nets and
# hold no cells, keep nearly all their tracks.
set_global_routing_layer_adjustment Metal2-Metal5 0.05
