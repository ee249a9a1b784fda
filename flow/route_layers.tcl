# clock trees on M5 and above, as the tree was timed
set_routing_layers -signal M2-M7 -clock M5-M7

# At the stock 0.25 on every layer, global route put three times the load of M4
# on M2 (25.0% against 7.3%, M7 at 0.4%), and the detailed router's first pass
# left most of its markers on M2. Less global capacity on M2 and M3 moves the
# load up to the emptier layers before the detailed router meets it.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

# Setup repair at global route works on the worst tenth of the failing endpoints
# only, because the extracted layout reads 20 to 45 ps better than these estimates
# and a full repair of the total here takes longer than detailed routing.
set ::env(TNS_END_PERCENT) 10
