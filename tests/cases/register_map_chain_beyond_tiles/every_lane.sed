# Every lane address goes on the chain, also one beyond the last tile.
s/assign lane_present = |lane_select;/assign lane_present = lane_space;/
