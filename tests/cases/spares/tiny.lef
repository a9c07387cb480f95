VERSION 5.7 ;
MACRO sky130_fd_sc_hd__sdfrtp_1
  CLASS CORE ;
  SIZE 11.50 BY 2.72 ;
END sky130_fd_sc_hd__sdfrtp_1

MACRO sky130_fd_sc_hd__mux2_1
  CLASS CORE ;
  SIZE 4.14 BY 2.72 ;
END sky130_fd_sc_hd__mux2_1

MACRO sky130_fd_sc_hd__xor2_1
  CLASS CORE ;
  SIZE 3.22 BY 2.72 ;
END sky130_fd_sc_hd__xor2_1

MACRO sky130_fd_sc_hd__a21oi_1
  CLASS CORE ;
  SIZE 1.84 BY 2.72 ;
END sky130_fd_sc_hd__a21oi_1

MACRO sky130_fd_sc_hd__o21ai_1
  CLASS CORE ;
  SIZE 1.84 BY 2.72 ;
END sky130_fd_sc_hd__o21ai_1

MACRO sky130_fd_sc_hd__nand2_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
END sky130_fd_sc_hd__nand2_1

MACRO sky130_fd_sc_hd__nor2_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
END sky130_fd_sc_hd__nor2_1

MACRO sky130_fd_sc_hd__inv_2
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
END sky130_fd_sc_hd__inv_2

MACRO sky130_fd_sc_hd__conb_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
END sky130_fd_sc_hd__conb_1

MACRO sky130_fd_sc_hd__tapvpwrvgnd_1
  CLASS CORE ;
  SIZE 0.46 BY 2.72 ;
END sky130_fd_sc_hd__tapvpwrvgnd_1

MACRO sky130_fd_sc_hd__dfxtp_1
  CLASS CORE ;
  SIZE 7.36 BY 2.72 ;
END sky130_fd_sc_hd__dfxtp_1

END LIBRARY
