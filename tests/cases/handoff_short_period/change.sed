s/^create_clock -name clk -period 941 /create_clock -name clk -period 931 /
