VERSION 5.8 ;
DESIGN signal_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via_top_test + RECT TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) + RECT TopVia1 ( -500 -500 ) ( 500 500 ) + RECT Metal5 ( -1000 -1000 ) ( 1000 1000 ) ;
END VIAS
NETS 3 ;
    - good_net ( u1 A ) ( u2 X )
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) Via2_VV
      NEW Metal3 ( 1000 5000 ) ( 9000 5000 ) + USE SIGNAL ;
    - top_wire_net ( u3 A ) ( u4 X )
      + ROUTED Metal4 ( 2000 1000 ) ( 2000 5000 )
      NEW TopMetal1 ( 2000 5000 ) ( 2000 9000 ) + USE SIGNAL ;
    - top_via_net ( u5 A ) ( u6 X )
      + ROUTED Metal5 ( 3000 1000 ) ( 9000 1000 ) via_top_test + USE CLOCK ;
END NETS
END DESIGN
