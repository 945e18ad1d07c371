# Floorplan that holds almost nothing
# expect: FAIL starting_utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppmrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2644480 1895840 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5704 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1882240 FS DO 5704 BY 1 STEP 460 0 ;
COMPONENTS 1 ;
    - u_inverter sky130_fd_sc_hd__inv_1 + PLACED ( 10120 10880 ) N ;
END COMPONENTS
END DESIGN
