s/\[get_ports {fec_valid fec_data\[\*\]}\]/[get_ports {fec_vld fec_data[*]}]/
