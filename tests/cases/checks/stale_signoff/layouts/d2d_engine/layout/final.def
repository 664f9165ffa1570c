VERSION 5.8 ;
DESIGN d2d_engine ;
END DESIGN
