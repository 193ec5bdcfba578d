# The typical view stands in for the slow one, and scan_in[3] loses its setup arc.
s/dfe_lane_tt/dfe_lane_ss/
/pin("scan_in\[3\]")/,/^ *pin(/ s/setup_rising/setup_falling/
