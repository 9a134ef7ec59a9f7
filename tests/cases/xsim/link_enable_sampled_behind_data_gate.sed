s/(\\u_link3\.enabled\S* +\(\.CLK\()[^)]*(\).*\\u_link3\.tdata\[0\]\S* +\(\.CLK\(([^)]*)\))/\1\3\2/
