VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN queue_manager ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 316170 226800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5775 BY 1 STEP 54 0 ;
ROW ROW_823 asap7sc7p5t 2160 224370 FS DO 5775 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_crossbar.gen_bank\[0\].u_channel.gen_half\[0\].u_sram.u_ram fakeram7_2048x39 + FIXED ( 34604 30000 ) FN ;
    - u_crossbar.gen_bank\[0\].u_channel.gen_half\[1\].u_sram.u_ram fakeram7_2048x39 + FIXED ( 68920 30000 ) N ;
    - u_crossbar.gen_bank\[1\].u_channel.gen_half\[0\].u_sram.u_ram fakeram7_2048x39 + FIXED ( 89250 30000 ) FN ;
    - u_crossbar.gen_bank\[1\].u_channel.gen_half\[1\].u_sram.u_ram fakeram7_2048x39 + FIXED ( 123566 30000 ) N ;
    - u_crossbar.gen_bank\[2\].u_channel.gen_half\[0\].u_sram.u_ram fakeram7_2048x39 + FIXED ( 180596 30000 ) FN ;
    - u_crossbar.gen_bank\[2\].u_channel.gen_half\[1\].u_sram.u_ram fakeram7_2048x39 + FIXED ( 214912 30000 ) FN ;
    - u_crossbar.gen_bank\[3\].u_channel.gen_half\[0\].u_sram.u_ram fakeram7_2048x39 + FIXED ( 235242 30000 ) FN ;
    - u_crossbar.gen_bank\[3\].u_channel.gen_half\[1\].u_sram.u_ram fakeram7_2048x39 + FIXED ( 269558 30000 ) N ;
    - u_dequeue.gen_head\[0\].u_head_mem.u_ram fakeregfile_128x64 + FIXED ( 143896 145416 ) S ;
    - u_dequeue.gen_head\[1\].u_head_mem.u_ram fakeregfile_128x64 + FIXED ( 143896 180096 ) FN ;
    - u_dequeue.gen_head\[2\].u_head_mem.u_ram fakeregfile_128x64 + FIXED ( 172236 145416 ) FS ;
    - u_dequeue.gen_head\[3\].u_head_mem.u_ram fakeregfile_128x64 + FIXED ( 172236 180096 ) N ;
    - u_dequeue.u_deq_count_mem.u_ram fakeregfile_128x64 + FIXED ( 172236 110760 ) FS ;
    - u_dequeue.u_enq_copy_mem.u_ram fakeregfile_128x64 + FIXED ( 172236 76056 ) FS ;
    - u_enqueue.gen_tail\[0\].u_tail_mem.u_ram fakeregfile_128x64 + FIXED ( 26244 27312 ) N ;
    - u_enqueue.gen_tail\[1\].u_tail_mem.u_ram fakeregfile_128x64 + FIXED ( 26244 61968 ) N ;
    - u_enqueue.gen_tail\[2\].u_tail_mem.u_ram fakeregfile_128x64 + FIXED ( 26244 131328 ) N ;
    - u_enqueue.gen_tail\[3\].u_tail_mem.u_ram fakeregfile_128x64 + FIXED ( 26244 166032 ) N ;
    - u_enqueue.u_enq_count_mem.u_ram fakeregfile_128x64 + FIXED ( 26244 96672 ) N ;
END COMPONENTS
PINS 13 ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 91692 226758 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 157116 226758 ) N ;
    - deq_queue[0] + NET deq_queue[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 160020 226758 ) N ;
    - deq_ready + NET deq_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 316128 129468 ) N ;
    - deq_valid + NET deq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 316128 129948 ) N ;
    - enq_ready + NET enq_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 119388 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 124188 ) N ;
    - free_ready + NET free_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 161196 42 ) N ;
    - free_valid + NET free_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 161676 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 158076 226758 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 159036 226758 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9996 226758 ) N ;
    - scan_out[0] + NET _012135_ + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10476 226758 ) N ;
END PINS
BLOCKAGES 27 ;
    - PLACEMENT + SOFT RECT ( 21924 27312 ) ( 25164 60912 ) ;
    - PLACEMENT + SOFT RECT ( 21924 61968 ) ( 25164 95568 ) ;
    - PLACEMENT + SOFT RECT ( 21924 96672 ) ( 25164 130272 ) ;
    - PLACEMENT + SOFT RECT ( 21924 131328 ) ( 25164 164928 ) ;
    - PLACEMENT + SOFT RECT ( 21924 166032 ) ( 25164 199632 ) ;
    - PLACEMENT + SOFT RECT ( 56014 30000 ) ( 59254 196600 ) ;
    - PLACEMENT + SOFT RECT ( 59254 25680 ) ( 64600 28920 ) ;
    - PLACEMENT + SOFT RECT ( 59254 197680 ) ( 64600 200920 ) ;
    - PLACEMENT + SOFT RECT ( 64600 30000 ) ( 67840 196600 ) ;
    - PLACEMENT + SOFT RECT ( 110660 30000 ) ( 113900 196600 ) ;
    - PLACEMENT + SOFT RECT ( 113900 25680 ) ( 119246 28920 ) ;
    - PLACEMENT + SOFT RECT ( 113900 197680 ) ( 119246 200920 ) ;
    - PLACEMENT + SOFT RECT ( 119246 30000 ) ( 122486 196600 ) ;
    - PLACEMENT + SOFT RECT ( 153336 145416 ) ( 156576 179016 ) ;
    - PLACEMENT + SOFT RECT ( 153336 180096 ) ( 156576 213696 ) ;
    - PLACEMENT + SOFT RECT ( 167916 76056 ) ( 171156 109656 ) ;
    - PLACEMENT + SOFT RECT ( 167916 110760 ) ( 171156 144360 ) ;
    - PLACEMENT + SOFT RECT ( 167916 145416 ) ( 171156 179016 ) ;
    - PLACEMENT + SOFT RECT ( 167916 180096 ) ( 171156 213696 ) ;
    - PLACEMENT + SOFT RECT ( 202006 30000 ) ( 205246 196600 ) ;
    - PLACEMENT + SOFT RECT ( 205246 25680 ) ( 210592 28920 ) ;
    - PLACEMENT + SOFT RECT ( 205246 197680 ) ( 210592 200920 ) ;
    - PLACEMENT + SOFT RECT ( 210592 30000 ) ( 213832 196600 ) ;
    - PLACEMENT + SOFT RECT ( 256652 30000 ) ( 259892 196600 ) ;
    - PLACEMENT + SOFT RECT ( 259892 25680 ) ( 265238 28920 ) ;
    - PLACEMENT + SOFT RECT ( 259892 197680 ) ( 265238 200920 ) ;
    - PLACEMENT + SOFT RECT ( 265238 30000 ) ( 268478 196600 ) ;
END BLOCKAGES
END DESIGN
