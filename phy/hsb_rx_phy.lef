# hsb_rx_phy: abstract view, written by phy/make_views.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hsb_rx_phy
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN hsb_rx_phy 0 0 ;
  SIZE 250.000 BY 1400.000 ;
  SYMMETRY X Y R90 ;
  PIN rx_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 382.520 250.000 382.720 ;
    END
  END rx_enable
  PIN rx_char[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 392.600 250.000 392.800 ;
    END
  END rx_char[0]
  PIN rx_char[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 402.680 250.000 402.880 ;
    END
  END rx_char[1]
  PIN rx_char[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 412.760 250.000 412.960 ;
    END
  END rx_char[2]
  PIN rx_char[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 422.840 250.000 423.040 ;
    END
  END rx_char[3]
  PIN rx_char[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 432.920 250.000 433.120 ;
    END
  END rx_char[4]
  PIN rx_char[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 443.000 250.000 443.200 ;
    END
  END rx_char[5]
  PIN rx_char[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 453.080 250.000 453.280 ;
    END
  END rx_char[6]
  PIN rx_char[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 463.160 250.000 463.360 ;
    END
  END rx_char[7]
  PIN rx_char[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 473.240 250.000 473.440 ;
    END
  END rx_char[8]
  PIN rx_char[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 483.320 250.000 483.520 ;
    END
  END rx_char[9]
  PIN rx_char[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 493.400 250.000 493.600 ;
    END
  END rx_char[10]
  PIN rx_char[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 503.480 250.000 503.680 ;
    END
  END rx_char[11]
  PIN rx_char[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 513.560 250.000 513.760 ;
    END
  END rx_char[12]
  PIN rx_char[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 523.640 250.000 523.840 ;
    END
  END rx_char[13]
  PIN rx_char[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 533.720 250.000 533.920 ;
    END
  END rx_char[14]
  PIN rx_char[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 543.800 250.000 544.000 ;
    END
  END rx_char[15]
  PIN rx_char[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 553.880 250.000 554.080 ;
    END
  END rx_char[16]
  PIN rx_char[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 563.960 250.000 564.160 ;
    END
  END rx_char[17]
  PIN rx_char[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 574.040 250.000 574.240 ;
    END
  END rx_char[18]
  PIN rx_char[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 584.120 250.000 584.320 ;
    END
  END rx_char[19]
  PIN rx_char[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 594.200 250.000 594.400 ;
    END
  END rx_char[20]
  PIN rx_char[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 604.280 250.000 604.480 ;
    END
  END rx_char[21]
  PIN rx_char[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 614.360 250.000 614.560 ;
    END
  END rx_char[22]
  PIN rx_char[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 624.440 250.000 624.640 ;
    END
  END rx_char[23]
  PIN rx_char[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 634.520 250.000 634.720 ;
    END
  END rx_char[24]
  PIN rx_char[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 644.600 250.000 644.800 ;
    END
  END rx_char[25]
  PIN rx_char[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 654.680 250.000 654.880 ;
    END
  END rx_char[26]
  PIN rx_char[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 664.760 250.000 664.960 ;
    END
  END rx_char[27]
  PIN rx_char[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 674.840 250.000 675.040 ;
    END
  END rx_char[28]
  PIN rx_char[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 684.920 250.000 685.120 ;
    END
  END rx_char[29]
  PIN char_clk
    DIRECTION OUTPUT ;
    USE CLOCK ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 695.000 250.000 695.200 ;
    END
  END char_clk
  PIN rx_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 705.080 250.000 705.280 ;
    END
  END rx_clk
  PIN rx_char[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 715.160 250.000 715.360 ;
    END
  END rx_char[30]
  PIN rx_char[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 725.240 250.000 725.440 ;
    END
  END rx_char[31]
  PIN rx_char[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 735.320 250.000 735.520 ;
    END
  END rx_char[32]
  PIN rx_char[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 745.400 250.000 745.600 ;
    END
  END rx_char[33]
  PIN rx_char[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 755.480 250.000 755.680 ;
    END
  END rx_char[34]
  PIN rx_char[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 765.560 250.000 765.760 ;
    END
  END rx_char[35]
  PIN rx_char[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 775.640 250.000 775.840 ;
    END
  END rx_char[36]
  PIN rx_char[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 785.720 250.000 785.920 ;
    END
  END rx_char[37]
  PIN rx_char[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 795.800 250.000 796.000 ;
    END
  END rx_char[38]
  PIN rx_char[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 805.880 250.000 806.080 ;
    END
  END rx_char[39]
  PIN rx_char[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 815.960 250.000 816.160 ;
    END
  END rx_char[40]
  PIN rx_char[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 826.040 250.000 826.240 ;
    END
  END rx_char[41]
  PIN rx_char[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 836.120 250.000 836.320 ;
    END
  END rx_char[42]
  PIN rx_char[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 846.200 250.000 846.400 ;
    END
  END rx_char[43]
  PIN rx_char[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 856.280 250.000 856.480 ;
    END
  END rx_char[44]
  PIN rx_char[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 866.360 250.000 866.560 ;
    END
  END rx_char[45]
  PIN rx_char[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 876.440 250.000 876.640 ;
    END
  END rx_char[46]
  PIN rx_char[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 886.520 250.000 886.720 ;
    END
  END rx_char[47]
  PIN rx_char[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 896.600 250.000 896.800 ;
    END
  END rx_char[48]
  PIN rx_char[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 906.680 250.000 906.880 ;
    END
  END rx_char[49]
  PIN rx_char[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 916.760 250.000 916.960 ;
    END
  END rx_char[50]
  PIN rx_char[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 926.840 250.000 927.040 ;
    END
  END rx_char[51]
  PIN rx_char[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 936.920 250.000 937.120 ;
    END
  END rx_char[52]
  PIN rx_char[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 947.000 250.000 947.200 ;
    END
  END rx_char[53]
  PIN rx_char[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 957.080 250.000 957.280 ;
    END
  END rx_char[54]
  PIN rx_char[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 967.160 250.000 967.360 ;
    END
  END rx_char[55]
  PIN rx_char[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 977.240 250.000 977.440 ;
    END
  END rx_char[56]
  PIN rx_char[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 987.320 250.000 987.520 ;
    END
  END rx_char[57]
  PIN rx_char[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 997.400 250.000 997.600 ;
    END
  END rx_char[58]
  PIN rx_char[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 1007.480 250.000 1007.680 ;
    END
  END rx_char[59]
  PIN rx_locked
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249.000 1017.560 250.000 1017.760 ;
    END
  END rx_locked
  PIN hdmi_clk_p
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 640.340 2.000 642.340 ;
    END
  END hdmi_clk_p
  PIN hdmi_clk_n
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 657.140 2.000 659.140 ;
    END
  END hdmi_clk_n
  PIN hdmi_d_p[0]
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 673.940 2.000 675.940 ;
    END
  END hdmi_d_p[0]
  PIN hdmi_d_p[1]
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 690.740 2.000 692.740 ;
    END
  END hdmi_d_p[1]
  PIN hdmi_d_p[2]
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 707.540 2.000 709.540 ;
    END
  END hdmi_d_p[2]
  PIN hdmi_d_n[0]
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 724.340 2.000 726.340 ;
    END
  END hdmi_d_n[0]
  PIN hdmi_d_n[1]
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 741.140 2.000 743.140 ;
    END
  END hdmi_d_n[1]
  PIN hdmi_d_n[2]
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 757.940 2.000 759.940 ;
    END
  END hdmi_d_n[2]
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
END hsb_rx_phy

END LIBRARY
