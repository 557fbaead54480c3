# Before global routing of the top: routing resources by layer
#
# The platform derates every layer by 0.25. At the top, the queue band's
# east-west traffic crosses the queue SRAMs and the partitions on M6 alone,
# since both block M1 to M4 or M5, and the global route of cagg-08 overflowed
# there in every round. M5 to M7 carry no cell pins, so they are derated by
# 0.10 only; M2 to M4, where the cells' and the SRAMs' pins are reached, keep
# the platform's 0.25. Set here, after placement, so that the placer's
# routability mode did not read them.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
