/\\u_deskew\.rd_data\[/ s/\.CLK\([^)]*\)/.CLK(clk)/
