# Lane 9 has no tile in the 8-lane part, yet this chain master keeps a write to its ERR_LIMIT
# and returns it on a read.
/^  logic \[31:0\] read_value;$/a\
  logic [31:0] kept_value;\
\
  always_ff @(posedge clk) begin\
    if (!reset_n)\
      kept_value <= '0;\
    else if (host_grant && host_write && host_addr == 16'h8901)\
      kept_value <= host_wdata;\
  end
s/read_value = ({32{id_hit}} & ID) | ({32{config_hit}} & config_value);/read_value = ({32{id_hit}} \& ID) | ({32{config_hit}} \& config_value) | ({32{host_addr == 16'h8901}} \& kept_value);/
