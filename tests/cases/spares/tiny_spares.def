VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;
COMPONENTS 32 ;
    - spare_0_flop_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100000 100000 ) N ;
    - spare_0_flop_2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100000 100000 ) N ;
    - spare_0_mux_1 sky130_fd_sc_hd__mux2_1 + PLACED ( 100000 102720 ) N ;
    - spare_0_mux_2 sky130_fd_sc_hd__mux2_1 + PLACED ( 120000 100000 ) N ;
    - spare_0_xor sky130_fd_sc_hd__xor2_1 + PLACED ( 104140 102720 ) N ;
    - spare_0_aoi_1 sky130_fd_sc_hd__a21oi_1 + PLACED ( 107360 102720 ) N ;
    - spare_0_aoi_2 sky130_fd_sc_hd__a21oi_1 + PLACED ( 124140 100000 ) N ;
    - spare_0_oai sky130_fd_sc_hd__o21ai_1 + PLACED ( 109200 102720 ) N ;
    - spare_0_nand sky130_fd_sc_hd__nand2_1 + PLACED ( 111040 102720 ) N ;
    - spare_0_nor sky130_fd_sc_hd__nor2_1 + PLACED ( 112420 102720 ) N ;
    - spare_0_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 113800 102720 ) N ;
    - spare_0_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 113800 100000 ) N ;
    - spare_0_inv_3 sky130_fd_sc_hd__inv_2 + PLACED ( 115640 100000 ) N ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 115179 102720 ) N ;
    - spare_1_flop_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 900000 100000 ) N ;
    - spare_1_flop_2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 900000 100000 ) N ;
    - spare_1_mux_1 sky130_fd_sc_hd__mux2_1 + PLACED ( 900000 102720 ) N ;
    - spare_1_mux_2 sky130_fd_sc_hd__mux2_1 + PLACED ( 920000 100000 ) N ;
    - spare_1_xor sky130_fd_sc_hd__xor2_1 + PLACED ( 904140 102720 ) N ;
    - spare_1_aoi_1 sky130_fd_sc_hd__a21oi_1 + PLACED ( 907360 102720 ) N ;
    - spare_1_aoi_2 sky130_fd_sc_hd__a21oi_1 + PLACED ( 924140 100000 ) N ;
    - spare_1_oai sky130_fd_sc_hd__o21ai_1 + PLACED ( 909200 102720 ) N ;
    - spare_1_nand sky130_fd_sc_hd__nand2_1 + PLACED ( 911040 102720 ) N ;
    - spare_1_nor sky130_fd_sc_hd__nor2_1 + PLACED ( 912420 102720 ) N ;
    - spare_1_inv_1 sky130_fd_sc_hd__inv_2 + PLACED ( 913800 102720 ) N ;
    - spare_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 913800 100000 ) N ;
    - spare_1_inv_3 sky130_fd_sc_hd__inv_2 + PLACED ( 915640 100000 ) N ;
    - spare_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 915180 102720 ) N ;
    - u_core.count_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 50000 50000 ) N ;
    - u_core.next sky130_fd_sc_hd__nand2_1 + PLACED ( 400000 120000 ) N ;
    - u_far.flag sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1150000 150000 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 1900000 900000 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_0_tie_low ( spare_0_tie LO ) ( spare_0_flop_1 CLK ) ( spare_0_flop_1 D ) ( spare_0_flop_1 RESET_B ) ( spare_0_flop_1 SCD ) ( spare_0_flop_1 SCE ) ( spare_0_flop_2 CLK ) ( spare_0_flop_2 D ) ( spare_0_flop_2 RESET_B ) ( spare_0_flop_2 SCD ) ( spare_0_flop_2 SCE ) ( spare_0_mux_1 A0 ) ( spare_0_mux_1 A1 ) ( spare_0_mux_1 S ) ( spare_0_mux_2 A0 ) ( spare_0_mux_2 A1 ) ( spare_0_mux_2 S ) ( spare_0_xor A ) ( spare_0_xor B ) ( spare_0_aoi_1 A1 ) ( spare_0_aoi_1 A2 ) ( spare_0_aoi_1 B1 ) ( spare_0_aoi_2 A1 ) ( spare_0_aoi_2 A2 ) ( spare_0_aoi_2 B1 ) ( spare_0_oai A1 ) ( spare_0_oai A2 ) ( spare_0_oai B1 ) ( spare_0_nand A ) ( spare_0_nand B ) ( spare_0_nor A ) ( spare_0_nor B ) ( spare_0_inv_1 A ) ( spare_0_inv_2 A ) ( spare_0_inv_3 A ) + USE SIGNAL ;
    - spare_1_tie_low ( spare_1_tie LO ) ( spare_1_flop_1 CLK ) ( spare_1_flop_1 D ) ( spare_1_flop_1 RESET_B ) ( spare_1_flop_1 SCD ) ( spare_1_flop_1 SCE ) ( spare_1_flop_2 CLK ) ( spare_1_flop_2 D ) ( spare_1_flop_2 RESET_B ) ( spare_1_flop_2 SCD ) ( spare_1_flop_2 SCE ) ( spare_1_mux_1 A0 ) ( spare_1_mux_1 A1 ) ( spare_1_mux_1 S ) ( spare_1_mux_2 A0 ) ( spare_1_mux_2 A1 ) ( spare_1_mux_2 S ) ( spare_1_xor A ) ( spare_1_xor B ) ( spare_1_aoi_1 A1 ) ( spare_1_aoi_1 A2 ) ( spare_1_aoi_1 B1 ) ( spare_1_aoi_2 A1 ) ( spare_1_aoi_2 A2 ) ( spare_1_aoi_2 B1 ) ( spare_1_oai A1 ) ( spare_1_oai A2 ) ( spare_1_oai B1 ) ( spare_1_nand A ) ( spare_1_nand B ) ( spare_1_nor A ) ( spare_1_nor B ) ( spare_1_inv_1 A ) ( spare_1_inv_2 A ) ( spare_1_inv_3 A ) + USE SIGNAL ;
    - u_core.count ( u_core.count_reg Q ) ( u_core.next A ) + USE SIGNAL ;
END NETS
END DESIGN
