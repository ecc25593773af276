# ----------------------------------------------------------------------------
# floorplan_slice_bad.def  Slice layout with a moved macro and pin
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tau_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171018 146610 ) ;
COMPONENTS 19 ;
    - u_run_buffers.g_bank\[0\].u_bank.u_ram fakeram_256x64 + FIXED ( 540 104064 ) FN ;
    - u_run_buffers.g_bank\[10\].u_bank.u_ram fakeram_256x64 + FIXED ( 43146 552 ) S ;
    - u_run_buffers.g_bank\[11\].u_bank.u_ram fakeram_256x64 + FIXED ( 68526 552 ) FS ;
    - u_run_buffers.g_bank\[12\].u_bank.u_ram fakeram_256x64 + FIXED ( 85806 552 ) S ;
    - u_run_buffers.g_bank\[13\].u_bank.u_ram fakeram_256x64 + FIXED ( 111132 552 ) FS ;
    - u_run_buffers.g_bank\[14\].u_bank.u_ram fakeram_256x64 + FIXED ( 128412 552 ) S ;
    - u_run_buffers.g_bank\[15\].u_bank.u_ram fakeram_256x64 + FIXED ( 153738 552 ) FS ;
    - u_run_buffers.g_bank\[1\].u_bank.u_ram fakeram_256x64 + FIXED ( 25920 104064 ) N ;
    - u_run_buffers.g_bank\[2\].u_bank.u_ram fakeram_256x64 + FIXED ( 43146 104064 ) FN ;
    - u_run_buffers.g_bank\[3\].u_bank.u_ram fakeram_256x64 + FIXED ( 68526 552 ) FS ;
    - u_run_buffers.g_bank\[4\].u_bank.u_ram fakeram_256x64 + FIXED ( 85806 104064 ) FN ;
    - u_run_buffers.g_bank\[5\].u_bank.u_ram fakeram_256x64 + FIXED ( 111132 104064 ) N ;
    - u_run_buffers.g_bank\[6\].u_bank.u_ram fakeram_256x64 + FIXED ( 128412 104064 ) FN ;
    - u_run_buffers.g_bank\[7\].u_bank.u_ram fakeram_256x64 + FIXED ( 153738 104064 ) N ;
    - u_run_buffers.g_bank\[8\].u_bank.u_ram fakeram_256x64 + FIXED ( 540 552 ) S ;
    - u_run_buffers.g_bank\[9\].u_bank.u_ram fakeram_256x64 + FIXED ( 25920 552 ) FS ;
    - scan_first SDFHx1_ASAP7_75t_R + PLACED ( 80000 70200 ) N ;
    - scan_second SDFHx1_ASAP7_75t_R + PLACED ( 90000 70200 ) N ;
    - tap_first TAPCELL_ASAP7_75t_R + FIXED ( 3240 70200 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 170898 80028 ) N ;
    - xb_tx_valid + NET xb_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 170898 100044 ) N ;
    - cur_valid + NET cur_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 70044 ) N ;
    - test_si[0] + NET test_si[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 170898 85020 ) N ;
    - test_so[0] + NET test_so[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 170898 85116 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( scan_first CLK ) ( scan_second CLK ) + USE SIGNAL ;
    - test_si[0] ( PIN test_si[0] ) ( scan_first SI ) + USE SIGNAL ;
    - chain_link ( scan_first QN ) ( scan_second SI ) + USE SIGNAL ;
    - test_so[0] ( scan_second QN ) ( PIN test_so[0] ) + USE SIGNAL ;
    - cur_valid ( PIN cur_valid ) ( scan_first D ) + USE SIGNAL ;
    - xb_tx_valid ( PIN xb_tx_valid ) + USE SIGNAL ;
END NETS
END DESIGN
