# the design's constraints with 2 pF hung on engine 0's data valid towards the router
source constraints/d2d_top.sdc
set_load 2000 [get_nets u_eng0/e2r_valid]
