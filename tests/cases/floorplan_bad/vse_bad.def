VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230364 287820 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 4226 BY 1 STEP 54 0 ;
ROW ROW_1057 asap7sc7p5t 1080 286470 N DO 4226 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_line_buffer.u_half0/u_macro fakeram7_2048x39 + FIXED ( 1080 118800 ) FN ;
- u_line_buffer.u_half1/u_macro fakeram7_2048x39 + FIXED ( 30024 118800 ) N ;
- u_matrix_ram/u_macro fakeram7_64x256 + FIXED ( 54702 239760 ) FN ;
- u_vfilter/g_line_mem\[0\].u_ram/u_macro fakeram7_256x256 + FIXED ( 132732 200880 ) FN ;
- u_vfilter/g_line_mem\[1\].u_ram/u_macro fakeram7_256x256 + FIXED ( 132732 118800 ) FN ;
- u_vfilter/g_line_mem\[2\].u_ram/u_macro fakeram7_256x256 + FIXED ( 132732 2160 ) FN ;
- u_vfilter/g_line_mem\[3\].u_ram/u_macro fakeram7_256x256 + FIXED ( 196020 200880 ) N ;
- u_vfilter/g_line_mem\[4\].u_ram/u_macro fakeram7_256x256 + FIXED ( 196020 118800 ) N ;
- u_vfilter/g_line_mem\[5\].u_ram/u_macro fakeram7_256x256 + FIXED ( 196020 2160 ) N ;
END COMPONENTS
PINS 3 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 1020 0 ) N ;
- s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 230268 30924 ) N ;
- m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 230268 88716 ) N ;
END PINS
NETS 3 ;
- clk_core ( PIN clk_core ) + USE SIGNAL ;
- s_axis_tvalid ( PIN s_axis_tvalid ) + USE SIGNAL ;
- m_axis_tvalid ( PIN m_axis_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
