VERSION 5.8 ;
DESIGN clock_point_split ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_clock_root.divider$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_clock_root.divider_clear$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - u_clock_root.u_ctl_reset_sync.capture$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_clock_root.u_ctl_reset_sync.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - clock_wait BUFx2_ASAP7_75t_R + PLACED ( 500 1000 ) N ;
END COMPONENTS
NETS 3 ;
    - clock_divider_wait ( clock_wait Y ) ( u_clock_root.divider$_DFF_P_ CLK )
      ( u_clock_root.divider_clear$_SDFF_PP0_ CLK ) ( u_clock_root.u_ctl_reset_sync.q$_DFF_P_ CLK ) + USE CLOCK ;
    - clknet_leaf_3_clock_north ( u_clock_root.u_ctl_reset_sync.capture$_DFF_P_ CLK ) + USE CLOCK ;
    - ctl_rst_n ( PIN ctl_rst_n ) ( u_clock_root.u_ctl_reset_sync.capture$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
