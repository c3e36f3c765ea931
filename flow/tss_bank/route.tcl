# global routing capacity on M6
# The platform holds back a quarter of every layer for detailed routing. Over the rams M6 is the
# only free horizontal layer, and its straps and the top's bands are obstructions already, so only
# a tenth is held back there.
set_global_routing_layer_adjustment M6 0.10
