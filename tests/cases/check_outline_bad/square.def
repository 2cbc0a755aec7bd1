VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pca_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200880 200880 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3640 BY 1 STEP 54 0 ;
ROW ROW_725 asap7sc7p5t 2160 197910 N DO 3640 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_zc fakeram_256x128 + FIXED ( 2160 114720 ) N ;
- u_tracking fakeram_256x128 + FIXED ( 182000 114720 ) N ;
- u_e0 fakeram_256x64 + FIXED ( 80000 156720 ) N ;
- u_e1 fakeram_256x64 + FIXED ( 110000 156720 ) N ;
- u_e2 fakeram_256x64 + FIXED ( 80000 2160 ) N ;
- u_e3 fakeram_256x64 + FIXED ( 110000 2160 ) N ;
END COMPONENTS
END DESIGN
