# Bad input of check_floorplan.py: bank 1's macro A is turned by 90 degrees,
# and scan_in[0] stands on the north edge in M5. Both must fail; it holds no
# standard cells, so utilization and the scan flops fail as well.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249480 124740 ) ;
COMPONENTS 16 ;
    - g_bank\[0\].u_bank.u_sram_a.u_macro fakeram_256x64 + FIXED ( 0 0 ) FN ;
    - g_bank\[0\].u_bank.u_sram_b.u_macro fakeram_256x64 + FIXED ( 24720 0 ) N ;
    - g_bank\[0\].u_bank.u_sram_c.u_macro fakeram_256x64 + FIXED ( 41440 0 ) FN ;
    - g_bank\[0\].u_bank.u_sram_s.u_macro fakeram7_256x32 + FIXED ( 66160 0 ) N ;
    - g_bank\[1\].u_bank.u_sram_a.u_macro fakeram_256x64 + FIXED ( 0 42000 ) E ;
    - g_bank\[1\].u_bank.u_sram_b.u_macro fakeram_256x64 + FIXED ( 24720 42000 ) N ;
    - g_bank\[1\].u_bank.u_sram_c.u_macro fakeram_256x64 + FIXED ( 41440 42000 ) FN ;
    - g_bank\[1\].u_bank.u_sram_s.u_macro fakeram7_256x32 + FIXED ( 66160 42000 ) N ;
    - g_bank\[2\].u_bank.u_sram_a.u_macro fakeram_256x64 + FIXED ( 232760 0 ) N ;
    - g_bank\[2\].u_bank.u_sram_b.u_macro fakeram_256x64 + FIXED ( 208040 0 ) FN ;
    - g_bank\[2\].u_bank.u_sram_c.u_macro fakeram_256x64 + FIXED ( 191320 0 ) N ;
    - g_bank\[2\].u_bank.u_sram_s.u_macro fakeram7_256x32 + FIXED ( 174960 0 ) FN ;
    - g_bank\[3\].u_bank.u_sram_a.u_macro fakeram_256x64 + FIXED ( 232760 42000 ) N ;
    - g_bank\[3\].u_bank.u_sram_b.u_macro fakeram_256x64 + FIXED ( 208040 42000 ) FN ;
    - g_bank\[3\].u_bank.u_sram_c.u_macro fakeram_256x64 + FIXED ( 191320 42000 ) N ;
    - g_bank\[3\].u_bank.u_sram_s.u_macro fakeram7_256x32 + FIXED ( 174960 42000 ) FN ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 124284 42 ) N ;
    - iss0_valid + NET iss0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30012 124698 ) S ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 100020 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2012 124698 ) S ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + SOFT RECT ( 16720 84000 ) ( 24720 92000 ) ;
    - PLACEMENT + SOFT RECT ( 58160 84000 ) ( 66160 92000 ) ;
    - PLACEMENT + SOFT RECT ( 183320 84000 ) ( 191320 92000 ) ;
    - PLACEMENT + SOFT RECT ( 224760 84000 ) ( 232760 92000 ) ;
END BLOCKAGES
END DESIGN
