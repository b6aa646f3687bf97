VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_dense ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 112000 47200 ) ;
ROW ROW_0 unithd 10000 10000 N DO 200 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10000 12720 FS DO 200 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10000 15440 N DO 200 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10000 18160 FS DO 200 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10000 20880 N DO 200 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10000 23600 FS DO 200 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 10000 26320 N DO 200 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 10000 29040 FS DO 200 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 10000 31760 N DO 200 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 10000 34480 FS DO 200 BY 1 STEP 460 0 ;
COMPONENTS 110 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10000 10000 ) N ;
    - flop_0_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10460 10000 ) N ;
    - flop_0_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17820 10000 ) N ;
    - flop_0_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 25180 10000 ) N ;
    - flop_0_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32540 10000 ) N ;
    - flop_0_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39900 10000 ) N ;
    - flop_0_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47260 10000 ) N ;
    - flop_0_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54620 10000 ) N ;
    - flop_0_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61980 10000 ) N ;
    - flop_0_8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 69340 10000 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_8 + PLACED ( 76700 10000 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10000 12720 ) FS ;
    - flop_1_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10460 12720 ) FS ;
    - flop_1_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17820 12720 ) FS ;
    - flop_1_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 25180 12720 ) FS ;
    - flop_1_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32540 12720 ) FS ;
    - flop_1_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39900 12720 ) FS ;
    - flop_1_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47260 12720 ) FS ;
    - flop_1_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54620 12720 ) FS ;
    - flop_1_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61980 12720 ) FS ;
    - flop_1_8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 69340 12720 ) FS ;
    - FILLER_1 sky130_fd_sc_hd__fill_8 + PLACED ( 76700 12720 ) FS ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10000 15440 ) N ;
    - flop_2_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10460 15440 ) N ;
    - flop_2_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17820 15440 ) N ;
    - flop_2_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 25180 15440 ) N ;
    - flop_2_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32540 15440 ) N ;
    - flop_2_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39900 15440 ) N ;
    - flop_2_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47260 15440 ) N ;
    - flop_2_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54620 15440 ) N ;
    - flop_2_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61980 15440 ) N ;
    - flop_2_8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 69340 15440 ) N ;
    - FILLER_2 sky130_fd_sc_hd__fill_8 + PLACED ( 76700 15440 ) N ;
    - TAP_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10000 18160 ) FS ;
    - flop_3_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10460 18160 ) FS ;
    - flop_3_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17820 18160 ) FS ;
    - flop_3_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 25180 18160 ) FS ;
    - flop_3_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32540 18160 ) FS ;
    - flop_3_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39900 18160 ) FS ;
    - flop_3_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47260 18160 ) FS ;
    - flop_3_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54620 18160 ) FS ;
    - flop_3_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61980 18160 ) FS ;
    - flop_3_8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 69340 18160 ) FS ;
    - FILLER_3 sky130_fd_sc_hd__fill_8 + PLACED ( 76700 18160 ) FS ;
    - TAP_4 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10000 20880 ) N ;
    - flop_4_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10460 20880 ) N ;
    - flop_4_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17820 20880 ) N ;
    - flop_4_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 25180 20880 ) N ;
    - flop_4_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32540 20880 ) N ;
    - flop_4_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39900 20880 ) N ;
    - flop_4_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47260 20880 ) N ;
    - flop_4_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54620 20880 ) N ;
    - flop_4_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61980 20880 ) N ;
    - flop_4_8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 69340 20880 ) N ;
    - FILLER_4 sky130_fd_sc_hd__fill_8 + PLACED ( 76700 20880 ) N ;
    - TAP_5 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10000 23600 ) FS ;
    - flop_5_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10460 23600 ) FS ;
    - flop_5_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17820 23600 ) FS ;
    - flop_5_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 25180 23600 ) FS ;
    - flop_5_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32540 23600 ) FS ;
    - flop_5_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39900 23600 ) FS ;
    - flop_5_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47260 23600 ) FS ;
    - flop_5_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54620 23600 ) FS ;
    - flop_5_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61980 23600 ) FS ;
    - flop_5_8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 69340 23600 ) FS ;
    - FILLER_5 sky130_fd_sc_hd__fill_8 + PLACED ( 76700 23600 ) FS ;
    - TAP_6 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10000 26320 ) N ;
    - flop_6_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10460 26320 ) N ;
    - flop_6_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17820 26320 ) N ;
    - flop_6_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 25180 26320 ) N ;
    - flop_6_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32540 26320 ) N ;
    - flop_6_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39900 26320 ) N ;
    - flop_6_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47260 26320 ) N ;
    - flop_6_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54620 26320 ) N ;
    - flop_6_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61980 26320 ) N ;
    - flop_6_8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 69340 26320 ) N ;
    - FILLER_6 sky130_fd_sc_hd__fill_8 + PLACED ( 76700 26320 ) N ;
    - TAP_7 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10000 29040 ) FS ;
    - flop_7_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10460 29040 ) FS ;
    - flop_7_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17820 29040 ) FS ;
    - flop_7_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 25180 29040 ) FS ;
    - flop_7_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32540 29040 ) FS ;
    - flop_7_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39900 29040 ) FS ;
    - flop_7_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47260 29040 ) FS ;
    - flop_7_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54620 29040 ) FS ;
    - flop_7_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61980 29040 ) FS ;
    - flop_7_8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 69340 29040 ) FS ;
    - FILLER_7 sky130_fd_sc_hd__fill_8 + PLACED ( 76700 29040 ) FS ;
    - TAP_8 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10000 31760 ) N ;
    - flop_8_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10460 31760 ) N ;
    - flop_8_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17820 31760 ) N ;
    - flop_8_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 25180 31760 ) N ;
    - flop_8_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32540 31760 ) N ;
    - flop_8_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39900 31760 ) N ;
    - flop_8_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47260 31760 ) N ;
    - flop_8_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54620 31760 ) N ;
    - flop_8_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61980 31760 ) N ;
    - flop_8_8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 69340 31760 ) N ;
    - FILLER_8 sky130_fd_sc_hd__fill_8 + PLACED ( 76700 31760 ) N ;
    - TAP_9 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10000 34480 ) FS ;
    - flop_9_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10460 34480 ) FS ;
    - flop_9_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 17820 34480 ) FS ;
    - flop_9_2 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 25180 34480 ) FS ;
    - flop_9_3 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32540 34480 ) FS ;
    - flop_9_4 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 39900 34480 ) FS ;
    - flop_9_5 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 47260 34480 ) FS ;
    - flop_9_6 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 54620 34480 ) FS ;
    - flop_9_7 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 61980 34480 ) FS ;
    - flop_9_8 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 69340 34480 ) FS ;
    - FILLER_9 sky130_fd_sc_hd__fill_8 + PLACED ( 76700 34480 ) FS ;
END COMPONENTS
END DESIGN
