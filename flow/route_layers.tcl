# clock trees on M5 and above, as the tree was timed
set_routing_layers -signal M2-M7 -clock M5-M7

set_global_routing_layer_adjustment M2-M7 0.25

# Setup repair at global route works on the worst tenth of the failing endpoints
# only, because the extracted layout reads 20 to 45 ps better than these estimates
# and a full repair of the total here takes longer than detailed routing.
set ::env(TNS_END_PERCENT) 10
