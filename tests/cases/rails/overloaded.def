# Two rows share a VDD rail whose via stacks lie 156 um apart. Four buf_8 at 0.9 mW each stand
# near its west stack and overload the segment, while the VSS stacks beside them share the load.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rail_overload ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 16320 ) ;
ROW ROW_0 unithd 5060 5440 N DO 410 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5060 8160 FS DO 410 BY 1 STEP 460 0 ;
VIAS 3 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
    - via3_4_1600_480_1_4_400_400 + VIARULE M2M3_PR + CUTSIZE 200 200  + LAYERS met2 via2 met3  + CUTSPACING 200 200  + ENCLOSURE 40 85 65 65  + ROWCOL 1 4  ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 10 ;
    - load_0 sky130_fd_sc_hd__buf_8 + PLACED ( 30360 5440 ) N ;
    - load_1 sky130_fd_sc_hd__buf_8 + PLACED ( 35880 5440 ) N ;
    - load_2 sky130_fd_sc_hd__buf_8 + PLACED ( 41400 5440 ) N ;
    - load_3 sky130_fd_sc_hd__buf_8 + PLACED ( 46920 5440 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 65320 5440 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_2 + PLACED ( 66240 5440 ) N ;
    - west_inverter sky130_fd_sc_hd__inv_2 + PLACED ( 10120 8160 ) FS ;
    - register sky130_fd_sc_hd__dfxtp_1 + PLACED ( 100280 8160 ) FS ;
    - east_gate sky130_fd_sc_hd__nand2_1 + PLACED ( 184460 8160 ) FS ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 65320 8160 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VPWR ) ( * VPB ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 5060 8160 ) ( 193660 8160 )
      NEW met4 1600 + SHAPE STRIPE ( 20000 2000 ) ( 20000 14320 )
      NEW met4 1600 + SHAPE STRIPE ( 176000 2000 ) ( 176000 14320 )
      NEW met3 0 + SHAPE STRIPE ( 20000 8160 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 20000 8160 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 20000 8160 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 176000 8160 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 176000 8160 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 176000 8160 ) via2_3_1600_480_1_5_320_320 ;
    - VSS ( * VGND ) ( * VNB ) + USE GROUND
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 5060 5440 ) ( 193660 5440 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 5060 10880 ) ( 193660 10880 )
      NEW met4 1600 + SHAPE STRIPE ( 24000 2000 ) ( 24000 14320 )
      NEW met4 1600 + SHAPE STRIPE ( 60000 2000 ) ( 60000 14320 )
      NEW met3 0 + SHAPE STRIPE ( 24000 5440 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 24000 5440 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 24000 5440 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 24000 10880 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 24000 10880 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 24000 10880 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 60000 5440 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 60000 5440 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 60000 5440 ) via2_3_1600_480_1_5_320_320
      NEW met3 0 + SHAPE STRIPE ( 60000 10880 ) via4_5_1600_480_1_4_400_400
      NEW met2 0 + SHAPE STRIPE ( 60000 10880 ) via3_4_1600_480_1_4_400_400
      NEW met1 0 + SHAPE STRIPE ( 60000 10880 ) via2_3_1600_480_1_5_320_320 ;
END SPECIALNETS
END DESIGN
