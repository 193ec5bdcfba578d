# The model sends every lane below 16 down the chain, whatever the top's lane count.
s/core_addr\[15:13\] == REGION_LANE && lane < LANES/core_addr[15:13] == REGION_LANE \&\& lane < 16/
