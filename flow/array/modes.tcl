source flow/array/common.tcl
source flow/array/checks.tcl

read_views
read_db $out_dir/3_place.odb
read_sdc_strictly $::env(ARRAY_MODE_SDC)
check_endpoints
