# hsb_ser_phy: abstract view, written by phy/make_views.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hsb_ser_phy
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN hsb_ser_phy 0 0 ;
  SIZE 250.000 BY 1400.000 ;
  SYMMETRY X Y R90 ;
  PIN tx_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 357.320 250.000 357.520 ;
    END
  END tx_enable
  PIN link_up
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 367.400 250.000 367.600 ;
    END
  END link_up
  PIN tx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 377.480 250.000 377.680 ;
    END
  END tx_data[0]
  PIN tx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 387.560 250.000 387.760 ;
    END
  END tx_data[1]
  PIN tx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 397.640 250.000 397.840 ;
    END
  END tx_data[2]
  PIN tx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 407.720 250.000 407.920 ;
    END
  END tx_data[3]
  PIN tx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 417.800 250.000 418.000 ;
    END
  END tx_data[4]
  PIN tx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 427.880 250.000 428.080 ;
    END
  END tx_data[5]
  PIN tx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 437.960 250.000 438.160 ;
    END
  END tx_data[6]
  PIN tx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 448.040 250.000 448.240 ;
    END
  END tx_data[7]
  PIN tx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 458.120 250.000 458.320 ;
    END
  END tx_data[8]
  PIN tx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 468.200 250.000 468.400 ;
    END
  END tx_data[9]
  PIN tx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 478.280 250.000 478.480 ;
    END
  END tx_data[10]
  PIN tx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 488.360 250.000 488.560 ;
    END
  END tx_data[11]
  PIN tx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 498.440 250.000 498.640 ;
    END
  END tx_data[12]
  PIN tx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 508.520 250.000 508.720 ;
    END
  END tx_data[13]
  PIN tx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 518.600 250.000 518.800 ;
    END
  END tx_data[14]
  PIN tx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 528.680 250.000 528.880 ;
    END
  END tx_data[15]
  PIN tx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 538.760 250.000 538.960 ;
    END
  END tx_data[16]
  PIN tx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 548.840 250.000 549.040 ;
    END
  END tx_data[17]
  PIN tx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 558.920 250.000 559.120 ;
    END
  END tx_data[18]
  PIN tx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 569.000 250.000 569.200 ;
    END
  END tx_data[19]
  PIN tx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 579.080 250.000 579.280 ;
    END
  END tx_data[20]
  PIN tx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 589.160 250.000 589.360 ;
    END
  END tx_data[21]
  PIN tx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 599.240 250.000 599.440 ;
    END
  END tx_data[22]
  PIN tx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 609.320 250.000 609.520 ;
    END
  END tx_data[23]
  PIN tx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 619.400 250.000 619.600 ;
    END
  END tx_data[24]
  PIN tx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 629.480 250.000 629.680 ;
    END
  END tx_data[25]
  PIN tx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 639.560 250.000 639.760 ;
    END
  END tx_data[26]
  PIN tx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 649.640 250.000 649.840 ;
    END
  END tx_data[27]
  PIN tx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 659.720 250.000 659.920 ;
    END
  END tx_data[28]
  PIN tx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 669.800 250.000 670.000 ;
    END
  END tx_data[29]
  PIN tx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 679.880 250.000 680.080 ;
    END
  END tx_data[30]
  PIN tx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 689.960 250.000 690.160 ;
    END
  END tx_data[31]
  PIN tx_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 700.040 250.000 700.240 ;
    END
  END tx_clk
  PIN tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 710.120 250.000 710.320 ;
    END
  END tx_valid
  PIN tx_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 720.200 250.000 720.400 ;
    END
  END tx_ready
  PIN tx_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 730.280 250.000 730.480 ;
    END
  END tx_data[32]
  PIN tx_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 740.360 250.000 740.560 ;
    END
  END tx_data[33]
  PIN tx_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 750.440 250.000 750.640 ;
    END
  END tx_data[34]
  PIN tx_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 760.520 250.000 760.720 ;
    END
  END tx_data[35]
  PIN tx_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 770.600 250.000 770.800 ;
    END
  END tx_data[36]
  PIN tx_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 780.680 250.000 780.880 ;
    END
  END tx_data[37]
  PIN tx_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 790.760 250.000 790.960 ;
    END
  END tx_data[38]
  PIN tx_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 800.840 250.000 801.040 ;
    END
  END tx_data[39]
  PIN tx_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 810.920 250.000 811.120 ;
    END
  END tx_data[40]
  PIN tx_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 821.000 250.000 821.200 ;
    END
  END tx_data[41]
  PIN tx_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 831.080 250.000 831.280 ;
    END
  END tx_data[42]
  PIN tx_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 841.160 250.000 841.360 ;
    END
  END tx_data[43]
  PIN tx_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 851.240 250.000 851.440 ;
    END
  END tx_data[44]
  PIN tx_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 861.320 250.000 861.520 ;
    END
  END tx_data[45]
  PIN tx_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 871.400 250.000 871.600 ;
    END
  END tx_data[46]
  PIN tx_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 881.480 250.000 881.680 ;
    END
  END tx_data[47]
  PIN tx_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 891.560 250.000 891.760 ;
    END
  END tx_data[48]
  PIN tx_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 901.640 250.000 901.840 ;
    END
  END tx_data[49]
  PIN tx_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 911.720 250.000 911.920 ;
    END
  END tx_data[50]
  PIN tx_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 921.800 250.000 922.000 ;
    END
  END tx_data[51]
  PIN tx_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 931.880 250.000 932.080 ;
    END
  END tx_data[52]
  PIN tx_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 941.960 250.000 942.160 ;
    END
  END tx_data[53]
  PIN tx_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 952.040 250.000 952.240 ;
    END
  END tx_data[54]
  PIN tx_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 962.120 250.000 962.320 ;
    END
  END tx_data[55]
  PIN tx_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 972.200 250.000 972.400 ;
    END
  END tx_data[56]
  PIN tx_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 982.280 250.000 982.480 ;
    END
  END tx_data[57]
  PIN tx_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 992.360 250.000 992.560 ;
    END
  END tx_data[58]
  PIN tx_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 1002.440 250.000 1002.640 ;
    END
  END tx_data[59]
  PIN tx_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 1012.520 250.000 1012.720 ;
    END
  END tx_data[60]
  PIN tx_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 1022.600 250.000 1022.800 ;
    END
  END tx_data[61]
  PIN tx_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 1032.680 250.000 1032.880 ;
    END
  END tx_data[62]
  PIN tx_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 1042.760 250.000 1042.960 ;
    END
  END tx_data[63]
  PIN link_p
    DIRECTION OUTPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 690.740 2.000 692.740 ;
    END
  END link_p
  PIN link_n
    DIRECTION OUTPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 707.540 2.000 709.540 ;
    END
  END link_n
  PIN iovss
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal3 ;
        RECT 77.000 0.000 102.500 1400.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 104.500 0.000 130.000 1400.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 196.000 0.000 204.000 1400.000 ;
    END
    PORT
      LAYER Metal4 ;
        RECT 77.000 0.000 102.500 1400.000 ;
    END
    PORT
      LAYER Metal4 ;
        RECT 104.500 0.000 130.000 1400.000 ;
    END
    PORT
      LAYER Metal4 ;
        RECT 196.000 0.000 204.000 1400.000 ;
    END
    PORT
      LAYER Metal5 ;
        RECT 77.000 0.000 102.500 1400.000 ;
    END
    PORT
      LAYER Metal5 ;
        RECT 104.500 0.000 130.000 1400.000 ;
    END
    PORT
      LAYER Metal5 ;
        RECT 196.000 0.000 204.000 1400.000 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 77.000 0.000 102.500 1400.000 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 104.500 0.000 130.000 1400.000 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 196.000 0.000 204.000 1400.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 78.500 0.000 101.000 1400.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 106.000 0.000 128.500 1400.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 197.500 0.000 202.500 1400.000 ;
    END
  END iovss
  PIN iovdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal3 ;
        RECT 136.000 0.000 161.500 1400.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 163.500 0.000 189.000 1400.000 ;
    END
    PORT
      LAYER Metal4 ;
        RECT 136.000 0.000 161.500 1400.000 ;
    END
    PORT
      LAYER Metal4 ;
        RECT 163.500 0.000 189.000 1400.000 ;
    END
    PORT
      LAYER Metal5 ;
        RECT 136.000 0.000 161.500 1400.000 ;
    END
    PORT
      LAYER Metal5 ;
        RECT 163.500 0.000 189.000 1400.000 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 136.000 0.000 161.500 1400.000 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 163.500 0.000 189.000 1400.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 137.500 0.000 160.000 1400.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 165.000 0.000 187.500 1400.000 ;
    END
  END iovdd
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 228.000 5.000 236.000 1395.000 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 239.000 5.000 247.000 1395.000 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 250.000 1400.000 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 250.000 1400.000 ;
    LAYER Metal3 ;
      RECT 3.000 0.000 77.000 1400.000 ;
    LAYER Metal3 ;
      RECT 102.500 0.000 104.500 1400.000 ;
    LAYER Metal3 ;
      RECT 130.000 0.000 136.000 1400.000 ;
    LAYER Metal3 ;
      RECT 161.500 0.000 163.500 1400.000 ;
    LAYER Metal3 ;
      RECT 189.000 0.000 196.000 1400.000 ;
    LAYER Metal3 ;
      RECT 204.000 0.000 248.000 1400.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 77.000 1400.000 ;
    LAYER Metal4 ;
      RECT 102.500 0.000 104.500 1400.000 ;
    LAYER Metal4 ;
      RECT 130.000 0.000 136.000 1400.000 ;
    LAYER Metal4 ;
      RECT 161.500 0.000 163.500 1400.000 ;
    LAYER Metal4 ;
      RECT 189.000 0.000 196.000 1400.000 ;
    LAYER Metal4 ;
      RECT 204.000 0.000 250.000 1400.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 77.000 1400.000 ;
    LAYER Metal5 ;
      RECT 102.500 0.000 104.500 1400.000 ;
    LAYER Metal5 ;
      RECT 130.000 0.000 136.000 1400.000 ;
    LAYER Metal5 ;
      RECT 161.500 0.000 163.500 1400.000 ;
    LAYER Metal5 ;
      RECT 189.000 0.000 196.000 1400.000 ;
    LAYER Metal5 ;
      RECT 204.000 0.000 250.000 1400.000 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 77.000 1400.000 ;
    LAYER TopMetal1 ;
      RECT 102.500 0.000 104.500 1400.000 ;
    LAYER TopMetal1 ;
      RECT 130.000 0.000 136.000 1400.000 ;
    LAYER TopMetal1 ;
      RECT 161.500 0.000 163.500 1400.000 ;
    LAYER TopMetal1 ;
      RECT 189.000 0.000 196.000 1400.000 ;
    LAYER TopMetal1 ;
      RECT 204.000 0.000 224.000 1400.000 ;
  END
END hsb_ser_phy

END LIBRARY
