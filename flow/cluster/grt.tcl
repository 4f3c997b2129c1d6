# The branches of the clock structure run the length of the spine, and left to the router's choice they
# took M4 on the west side and M6 on the east, which put columns 0 and 1 about 15 ps behind columns 2
# and 3. Clock nets are kept to M5 and above, so that every horizontal branch runs on M6.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
