# The core reference pin moved to a tag array register about 15 ps later
# than the mean clock arrival at SS
s|^\(set core \[list -clock clk_core -reference_pin \[get_pins \).*|\1{u_tag_array.g_way[0].g_set[25].seq[9]$_DFF_P_/CLK}]]|
