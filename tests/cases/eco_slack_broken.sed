/^net: u_core\\\/u_engine\\\/free_count\\\[1\\\]$/d
$a\
net: no_such_net\
added: eco_extra_inv sg13g2_inv_1 1186.5 1210.5
