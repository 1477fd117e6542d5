# Floorplan that misses its targets: used to see scripts/check_floorplan.py fail.
# The die is 1.1:1, a bank is turned R90, a tag macro is mirrored, a cell sits in the
# keep-out, the keep-out lacks its M5 blockage, an M4 strap crosses it, and pins are on
# the wrong edges.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spm_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 181818 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 179280 FS DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank_h0_p0_w0.u_ram fakeram_256x128 + FIXED ( 120000 2160 ) W ;
    - u_tag_h0_m0.u_ram fakeregfile_64x64 + FIXED ( 60000 40000 ) FN ;
    - inside_keepout INVx1_ASAP7_75t_L + PLACED ( 80000 90000 ) N ;
    - unplaced_cell INVx1_ASAP7_75t_L ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 90000 ) N ;
    - ls0_req_valid + NET ls0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 20000 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 150000 181818 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 180000 181818 ) N ;
END PINS
BLOCKAGES 5 ;
    - PLACEMENT RECT ( 68000 78909 ) ( 92000 102909 ) ;
    - LAYER M1 RECT ( 68000 78909 ) ( 92000 102909 ) ;
    - LAYER M2 RECT ( 68000 78909 ) ( 92000 102909 ) ;
    - LAYER M3 RECT ( 68000 78909 ) ( 92000 102909 ) ;
    - LAYER M4 RECT ( 68000 78909 ) ( 92000 102909 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M4 96 + SHAPE STRIPE ( 2160 90000 ) ( 197840 90000 ) ;
END SPECIALNETS
END DESIGN
