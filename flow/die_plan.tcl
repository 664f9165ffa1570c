# die plan
# three columns: the engines in the corners, mirrored so that each one's cluster port
# faces its die edge and its router port faces the router, and the router as a
# vertical band between two channels. the engine outline holds its cells at 62% of
# its core. the router band is two engines and the channel between them tall, the die
# is 1.2:1, and what is left of its width goes to the west and east strips for the
# port buffers and edge stations.
# the band is 187 um wide. at 117.9 um, with its cells at 55%, 46% of it was above
# routing capacity (M3 95%, M5 85%): the crossbar is bound by wires, and the north
# and south buses run the length of the band. at 152.4 um 13% still was, at the
# engine ports; at 187 um under 2%. heights change in steps of 8.64 um and widths in
# steps of 1.728 um, so that rows and the M4 to M7 tracks keep their places relative
# to each partition's origin.
# the engine was first drawn for eight injection queues; at three it is 10.4 um
# narrower, and the strips take the width. at 7.9 um the west and east edge stations
# spread 70 um along their strips and overflowed them vertically at global route.
set engine_width 136.728
set engine_height 200.88
set channel 11.88
set router_width 187.002
set router_height [expr {2 * $engine_height + $channel}]
# the north and south strips hold the edge stations of the north and south ports
# between the die pins and the router's ends. at 10.1 um their wires to the router
# overflowed the strips' horizontal tracks; at 17.7 um the stations lie in two rows
# of pin width. the die stays 1.2:1, on the placement sites.
set strip_north_south 17.685
set chip_height [expr {$router_height + 2 * $strip_north_south}]
set site_width 0.054
set chip_width [expr {round(1.2 * $chip_height / $site_width) * $site_width}]
set strip_west_east [expr {($chip_width - 2 * $engine_width - 2 * $channel - $router_width) / 2}]

# lower left corners and orientations of the partitions
set south_y $strip_north_south
set north_y [expr {$south_y + $engine_height + $channel}]
set west_x $strip_west_east
set router_x [expr {$west_x + $engine_width + $channel}]
set east_x [expr {$router_x + $router_width + $channel}]
set partition_places [dict create \
  u_eng0 [list $west_x $north_y R0] \
  u_eng1 [list $east_x $north_y MY] \
  u_eng2 [list $west_x $south_y MX] \
  u_eng3 [list $east_x $south_y R180] \
  u_router [list $router_x $south_y R0]]
