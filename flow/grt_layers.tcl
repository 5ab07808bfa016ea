# LAYER ADJUSTMENTS
# The platform takes a quarter of every layer for pin access and vias. M5
# to M7 reach no cell or macro pins, and over the macros they carry the
# bank queues' and bucket buffers' buses alone, where that reserve
# overflowed the channel mouths by a track. M7 keeps its reserved stripes,
# which are obstructions and not part of this share.
set_global_routing_layer_adjustment M5-M7 $::env(LMF_GRT_UPPER_ADJUSTMENT)

