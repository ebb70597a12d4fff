# make handoff writes this view, and make handoff-views copies it into views/
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO plane
  FOREIGN plane 0 0 ;
  CLASS BLOCK ;
  SIZE 1132.8 BY 1000.2 ;
  PIN bt_group[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 925.11 1132.8 925.41 ;
    END
  END bt_group[0]
  PIN bt_group[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 923.85 1132.8 924.15 ;
    END
  END bt_group[1]
  PIN bt_group[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 922.59 1132.8 922.89 ;
    END
  END bt_group[2]
  PIN bt_group[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 921.33 1132.8 921.63 ;
    END
  END bt_group[3]
  PIN bt_group[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 920.07 1132.8 920.37 ;
    END
  END bt_group[4]
  PIN bt_group[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 918.81 1132.8 919.11 ;
    END
  END bt_group[5]
  PIN bt_group[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 917.55 1132.8 917.85 ;
    END
  END bt_group[6]
  PIN bt_group[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 916.29 1132.8 916.59 ;
    END
  END bt_group[7]
  PIN bt_half
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 915.03 1132.8 915.33 ;
    END
  END bt_half
  PIN bt_level[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 913.77 1132.8 914.07 ;
    END
  END bt_level[0]
  PIN bt_level[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 912.51 1132.8 912.81 ;
    END
  END bt_level[1]
  PIN bt_src[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 911.25 1132.8 911.55 ;
    END
  END bt_src[0]
  PIN bt_src[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 909.99 1132.8 910.29 ;
    END
  END bt_src[1]
  PIN bt_use_b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 908.73 1132.8 909.03 ;
    END
  END bt_use_b
  PIN bt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 907.47 1132.8 907.77 ;
    END
  END bt_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 906.21 1132.8 906.51 ;
    END
  END clk
  PIN cmd_fill[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 904.95 1132.8 905.25 ;
    END
  END cmd_fill[0]
  PIN cmd_fill[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 903.69 1132.8 903.99 ;
    END
  END cmd_fill[1]
  PIN cmd_fill[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 902.43 1132.8 902.73 ;
    END
  END cmd_fill[2]
  PIN cmd_fill[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 901.17 1132.8 901.47 ;
    END
  END cmd_fill[3]
  PIN cmd_fill[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 899.91 1132.8 900.21 ;
    END
  END cmd_fill[4]
  PIN cmd_fill[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 898.65 1132.8 898.95 ;
    END
  END cmd_fill[5]
  PIN cmd_fill[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 897.39 1132.8 897.69 ;
    END
  END cmd_fill[6]
  PIN cmd_fill[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 896.13 1132.8 896.43 ;
    END
  END cmd_fill[7]
  PIN cmd_group[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 894.87 1132.8 895.17 ;
    END
  END cmd_group[0]
  PIN cmd_group[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 893.61 1132.8 893.91 ;
    END
  END cmd_group[1]
  PIN cmd_group[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 892.35 1132.8 892.65 ;
    END
  END cmd_group[2]
  PIN cmd_group[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 891.09 1132.8 891.39 ;
    END
  END cmd_group[3]
  PIN cmd_group[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 889.83 1132.8 890.13 ;
    END
  END cmd_group[4]
  PIN cmd_group[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 888.57 1132.8 888.87 ;
    END
  END cmd_group[5]
  PIN cmd_group[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 887.31 1132.8 887.61 ;
    END
  END cmd_group[6]
  PIN cmd_group[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 886.05 1132.8 886.35 ;
    END
  END cmd_group[7]
  PIN cmd_level[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 884.79 1132.8 885.09 ;
    END
  END cmd_level[0]
  PIN cmd_level[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 883.53 1132.8 883.83 ;
    END
  END cmd_level[1]
  PIN cmd_mode[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 882.27 1132.8 882.57 ;
    END
  END cmd_mode[0]
  PIN cmd_mode[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 881.01 1132.8 881.31 ;
    END
  END cmd_mode[1]
  PIN cmd_mode[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 879.75 1132.8 880.05 ;
    END
  END cmd_mode[2]
  PIN cmd_mode[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 878.49 1132.8 878.79 ;
    END
  END cmd_mode[3]
  PIN cmd_op[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 877.23 1132.8 877.53 ;
    END
  END cmd_op[0]
  PIN cmd_op[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 875.97 1132.8 876.27 ;
    END
  END cmd_op[1]
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 874.71 1132.8 875.01 ;
    END
  END cmd_valid
  PIN cmd_whole
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 873.45 1132.8 873.75 ;
    END
  END cmd_whole
  PIN rd_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 872.19 1132.8 872.49 ;
    END
  END rd_data[0]
  PIN rd_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 859.59 1132.8 859.89 ;
    END
  END rd_data[10]
  PIN rd_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 858.33 1132.8 858.63 ;
    END
  END rd_data[11]
  PIN rd_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 857.07 1132.8 857.37 ;
    END
  END rd_data[12]
  PIN rd_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 855.81 1132.8 856.11 ;
    END
  END rd_data[13]
  PIN rd_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 854.55 1132.8 854.85 ;
    END
  END rd_data[14]
  PIN rd_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 853.29 1132.8 853.59 ;
    END
  END rd_data[15]
  PIN rd_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 852.03 1132.8 852.33 ;
    END
  END rd_data[16]
  PIN rd_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 850.77 1132.8 851.07 ;
    END
  END rd_data[17]
  PIN rd_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 849.51 1132.8 849.81 ;
    END
  END rd_data[18]
  PIN rd_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 848.25 1132.8 848.55 ;
    END
  END rd_data[19]
  PIN rd_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 870.93 1132.8 871.23 ;
    END
  END rd_data[1]
  PIN rd_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 846.99 1132.8 847.29 ;
    END
  END rd_data[20]
  PIN rd_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 845.73 1132.8 846.03 ;
    END
  END rd_data[21]
  PIN rd_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 844.47 1132.8 844.77 ;
    END
  END rd_data[22]
  PIN rd_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 843.21 1132.8 843.51 ;
    END
  END rd_data[23]
  PIN rd_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 841.95 1132.8 842.25 ;
    END
  END rd_data[24]
  PIN rd_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 840.69 1132.8 840.99 ;
    END
  END rd_data[25]
  PIN rd_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 839.43 1132.8 839.73 ;
    END
  END rd_data[26]
  PIN rd_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 838.17 1132.8 838.47 ;
    END
  END rd_data[27]
  PIN rd_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 836.91 1132.8 837.21 ;
    END
  END rd_data[28]
  PIN rd_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 835.65 1132.8 835.95 ;
    END
  END rd_data[29]
  PIN rd_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 869.67 1132.8 869.97 ;
    END
  END rd_data[2]
  PIN rd_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 834.39 1132.8 834.69 ;
    END
  END rd_data[30]
  PIN rd_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 833.13 1132.8 833.43 ;
    END
  END rd_data[31]
  PIN rd_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 831.87 1132.8 832.17 ;
    END
  END rd_data[32]
  PIN rd_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 830.61 1132.8 830.91 ;
    END
  END rd_data[33]
  PIN rd_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 829.35 1132.8 829.65 ;
    END
  END rd_data[34]
  PIN rd_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 828.09 1132.8 828.39 ;
    END
  END rd_data[35]
  PIN rd_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 826.83 1132.8 827.13 ;
    END
  END rd_data[36]
  PIN rd_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 825.57 1132.8 825.87 ;
    END
  END rd_data[37]
  PIN rd_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 824.31 1132.8 824.61 ;
    END
  END rd_data[38]
  PIN rd_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 823.05 1132.8 823.35 ;
    END
  END rd_data[39]
  PIN rd_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 868.41 1132.8 868.71 ;
    END
  END rd_data[3]
  PIN rd_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 821.79 1132.8 822.09 ;
    END
  END rd_data[40]
  PIN rd_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 820.53 1132.8 820.83 ;
    END
  END rd_data[41]
  PIN rd_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 819.27 1132.8 819.57 ;
    END
  END rd_data[42]
  PIN rd_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 818.01 1132.8 818.31 ;
    END
  END rd_data[43]
  PIN rd_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 816.75 1132.8 817.05 ;
    END
  END rd_data[44]
  PIN rd_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 815.49 1132.8 815.79 ;
    END
  END rd_data[45]
  PIN rd_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 814.23 1132.8 814.53 ;
    END
  END rd_data[46]
  PIN rd_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 812.97 1132.8 813.27 ;
    END
  END rd_data[47]
  PIN rd_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 811.71 1132.8 812.01 ;
    END
  END rd_data[48]
  PIN rd_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 810.45 1132.8 810.75 ;
    END
  END rd_data[49]
  PIN rd_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 867.15 1132.8 867.45 ;
    END
  END rd_data[4]
  PIN rd_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 809.19 1132.8 809.49 ;
    END
  END rd_data[50]
  PIN rd_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 807.93 1132.8 808.23 ;
    END
  END rd_data[51]
  PIN rd_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 806.67 1132.8 806.97 ;
    END
  END rd_data[52]
  PIN rd_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 805.41 1132.8 805.71 ;
    END
  END rd_data[53]
  PIN rd_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 804.15 1132.8 804.45 ;
    END
  END rd_data[54]
  PIN rd_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 802.89 1132.8 803.19 ;
    END
  END rd_data[55]
  PIN rd_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 801.63 1132.8 801.93 ;
    END
  END rd_data[56]
  PIN rd_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 800.37 1132.8 800.67 ;
    END
  END rd_data[57]
  PIN rd_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 799.11 1132.8 799.41 ;
    END
  END rd_data[58]
  PIN rd_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 797.85 1132.8 798.15 ;
    END
  END rd_data[59]
  PIN rd_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 865.89 1132.8 866.19 ;
    END
  END rd_data[5]
  PIN rd_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 796.59 1132.8 796.89 ;
    END
  END rd_data[60]
  PIN rd_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 795.33 1132.8 795.63 ;
    END
  END rd_data[61]
  PIN rd_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 794.07 1132.8 794.37 ;
    END
  END rd_data[62]
  PIN rd_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 792.81 1132.8 793.11 ;
    END
  END rd_data[63]
  PIN rd_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 864.63 1132.8 864.93 ;
    END
  END rd_data[6]
  PIN rd_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 863.37 1132.8 863.67 ;
    END
  END rd_data[7]
  PIN rd_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 862.11 1132.8 862.41 ;
    END
  END rd_data[8]
  PIN rd_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 860.85 1132.8 861.15 ;
    END
  END rd_data[9]
  PIN rd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 791.55 1132.8 791.85 ;
    END
  END rd_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 790.29 1132.8 790.59 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 789.03 1132.8 789.33 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 787.77 1132.8 788.07 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 786.51 1132.8 786.81 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 785.25 1132.8 785.55 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 783.99 1132.8 784.29 ;
    END
  END scan_out[1]
  PIN sd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 782.73 1132.8 783.03 ;
    END
  END sd_data[0]
  PIN sd_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 770.13 1132.8 770.43 ;
    END
  END sd_data[10]
  PIN sd_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 768.87 1132.8 769.17 ;
    END
  END sd_data[11]
  PIN sd_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 767.61 1132.8 767.91 ;
    END
  END sd_data[12]
  PIN sd_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 766.35 1132.8 766.65 ;
    END
  END sd_data[13]
  PIN sd_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 765.09 1132.8 765.39 ;
    END
  END sd_data[14]
  PIN sd_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 763.83 1132.8 764.13 ;
    END
  END sd_data[15]
  PIN sd_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 762.57 1132.8 762.87 ;
    END
  END sd_data[16]
  PIN sd_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 761.31 1132.8 761.61 ;
    END
  END sd_data[17]
  PIN sd_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 760.05 1132.8 760.35 ;
    END
  END sd_data[18]
  PIN sd_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 758.79 1132.8 759.09 ;
    END
  END sd_data[19]
  PIN sd_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 781.47 1132.8 781.77 ;
    END
  END sd_data[1]
  PIN sd_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 757.53 1132.8 757.83 ;
    END
  END sd_data[20]
  PIN sd_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 756.27 1132.8 756.57 ;
    END
  END sd_data[21]
  PIN sd_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 755.01 1132.8 755.31 ;
    END
  END sd_data[22]
  PIN sd_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 753.75 1132.8 754.05 ;
    END
  END sd_data[23]
  PIN sd_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 752.49 1132.8 752.79 ;
    END
  END sd_data[24]
  PIN sd_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 751.23 1132.8 751.53 ;
    END
  END sd_data[25]
  PIN sd_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 749.97 1132.8 750.27 ;
    END
  END sd_data[26]
  PIN sd_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 748.71 1132.8 749.01 ;
    END
  END sd_data[27]
  PIN sd_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 747.45 1132.8 747.75 ;
    END
  END sd_data[28]
  PIN sd_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 746.19 1132.8 746.49 ;
    END
  END sd_data[29]
  PIN sd_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 780.21 1132.8 780.51 ;
    END
  END sd_data[2]
  PIN sd_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 744.93 1132.8 745.23 ;
    END
  END sd_data[30]
  PIN sd_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 743.67 1132.8 743.97 ;
    END
  END sd_data[31]
  PIN sd_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 742.41 1132.8 742.71 ;
    END
  END sd_data[32]
  PIN sd_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 741.15 1132.8 741.45 ;
    END
  END sd_data[33]
  PIN sd_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 739.89 1132.8 740.19 ;
    END
  END sd_data[34]
  PIN sd_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 738.63 1132.8 738.93 ;
    END
  END sd_data[35]
  PIN sd_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 737.37 1132.8 737.67 ;
    END
  END sd_data[36]
  PIN sd_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 736.11 1132.8 736.41 ;
    END
  END sd_data[37]
  PIN sd_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 734.85 1132.8 735.15 ;
    END
  END sd_data[38]
  PIN sd_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 733.59 1132.8 733.89 ;
    END
  END sd_data[39]
  PIN sd_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 778.95 1132.8 779.25 ;
    END
  END sd_data[3]
  PIN sd_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 732.33 1132.8 732.63 ;
    END
  END sd_data[40]
  PIN sd_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 731.07 1132.8 731.37 ;
    END
  END sd_data[41]
  PIN sd_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 729.81 1132.8 730.11 ;
    END
  END sd_data[42]
  PIN sd_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 728.55 1132.8 728.85 ;
    END
  END sd_data[43]
  PIN sd_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 727.29 1132.8 727.59 ;
    END
  END sd_data[44]
  PIN sd_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 726.03 1132.8 726.33 ;
    END
  END sd_data[45]
  PIN sd_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 724.77 1132.8 725.07 ;
    END
  END sd_data[46]
  PIN sd_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 723.51 1132.8 723.81 ;
    END
  END sd_data[47]
  PIN sd_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 722.25 1132.8 722.55 ;
    END
  END sd_data[48]
  PIN sd_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 720.99 1132.8 721.29 ;
    END
  END sd_data[49]
  PIN sd_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 777.69 1132.8 777.99 ;
    END
  END sd_data[4]
  PIN sd_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 719.73 1132.8 720.03 ;
    END
  END sd_data[50]
  PIN sd_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 718.47 1132.8 718.77 ;
    END
  END sd_data[51]
  PIN sd_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 717.21 1132.8 717.51 ;
    END
  END sd_data[52]
  PIN sd_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 715.95 1132.8 716.25 ;
    END
  END sd_data[53]
  PIN sd_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 714.69 1132.8 714.99 ;
    END
  END sd_data[54]
  PIN sd_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 713.43 1132.8 713.73 ;
    END
  END sd_data[55]
  PIN sd_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 712.17 1132.8 712.47 ;
    END
  END sd_data[56]
  PIN sd_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 710.91 1132.8 711.21 ;
    END
  END sd_data[57]
  PIN sd_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 709.65 1132.8 709.95 ;
    END
  END sd_data[58]
  PIN sd_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 708.39 1132.8 708.69 ;
    END
  END sd_data[59]
  PIN sd_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 776.43 1132.8 776.73 ;
    END
  END sd_data[5]
  PIN sd_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 707.13 1132.8 707.43 ;
    END
  END sd_data[60]
  PIN sd_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 705.87 1132.8 706.17 ;
    END
  END sd_data[61]
  PIN sd_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 704.61 1132.8 704.91 ;
    END
  END sd_data[62]
  PIN sd_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 703.35 1132.8 703.65 ;
    END
  END sd_data[63]
  PIN sd_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 775.17 1132.8 775.47 ;
    END
  END sd_data[6]
  PIN sd_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 773.91 1132.8 774.21 ;
    END
  END sd_data[7]
  PIN sd_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 772.65 1132.8 772.95 ;
    END
  END sd_data[8]
  PIN sd_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 771.39 1132.8 771.69 ;
    END
  END sd_data[9]
  PIN wt_alpha_b[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 702.09 1132.8 702.39 ;
    END
  END wt_alpha_b[0]
  PIN wt_alpha_b[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 689.49 1132.8 689.79 ;
    END
  END wt_alpha_b[10]
  PIN wt_alpha_b[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 688.23 1132.8 688.53 ;
    END
  END wt_alpha_b[11]
  PIN wt_alpha_b[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 686.97 1132.8 687.27 ;
    END
  END wt_alpha_b[12]
  PIN wt_alpha_b[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 685.71 1132.8 686.01 ;
    END
  END wt_alpha_b[13]
  PIN wt_alpha_b[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 684.45 1132.8 684.75 ;
    END
  END wt_alpha_b[14]
  PIN wt_alpha_b[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 683.19 1132.8 683.49 ;
    END
  END wt_alpha_b[15]
  PIN wt_alpha_b[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 681.93 1132.8 682.23 ;
    END
  END wt_alpha_b[16]
  PIN wt_alpha_b[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 680.67 1132.8 680.97 ;
    END
  END wt_alpha_b[17]
  PIN wt_alpha_b[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 679.41 1132.8 679.71 ;
    END
  END wt_alpha_b[18]
  PIN wt_alpha_b[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 678.15 1132.8 678.45 ;
    END
  END wt_alpha_b[19]
  PIN wt_alpha_b[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 700.83 1132.8 701.13 ;
    END
  END wt_alpha_b[1]
  PIN wt_alpha_b[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 676.89 1132.8 677.19 ;
    END
  END wt_alpha_b[20]
  PIN wt_alpha_b[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 675.63 1132.8 675.93 ;
    END
  END wt_alpha_b[21]
  PIN wt_alpha_b[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 674.37 1132.8 674.67 ;
    END
  END wt_alpha_b[22]
  PIN wt_alpha_b[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 673.11 1132.8 673.41 ;
    END
  END wt_alpha_b[23]
  PIN wt_alpha_b[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 671.85 1132.8 672.15 ;
    END
  END wt_alpha_b[24]
  PIN wt_alpha_b[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 670.59 1132.8 670.89 ;
    END
  END wt_alpha_b[25]
  PIN wt_alpha_b[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 669.33 1132.8 669.63 ;
    END
  END wt_alpha_b[26]
  PIN wt_alpha_b[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 668.07 1132.8 668.37 ;
    END
  END wt_alpha_b[27]
  PIN wt_alpha_b[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 666.81 1132.8 667.11 ;
    END
  END wt_alpha_b[28]
  PIN wt_alpha_b[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 665.55 1132.8 665.85 ;
    END
  END wt_alpha_b[29]
  PIN wt_alpha_b[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 699.57 1132.8 699.87 ;
    END
  END wt_alpha_b[2]
  PIN wt_alpha_b[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 664.29 1132.8 664.59 ;
    END
  END wt_alpha_b[30]
  PIN wt_alpha_b[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 663.03 1132.8 663.33 ;
    END
  END wt_alpha_b[31]
  PIN wt_alpha_b[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 698.31 1132.8 698.61 ;
    END
  END wt_alpha_b[3]
  PIN wt_alpha_b[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 697.05 1132.8 697.35 ;
    END
  END wt_alpha_b[4]
  PIN wt_alpha_b[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 695.79 1132.8 696.09 ;
    END
  END wt_alpha_b[5]
  PIN wt_alpha_b[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 694.53 1132.8 694.83 ;
    END
  END wt_alpha_b[6]
  PIN wt_alpha_b[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 693.27 1132.8 693.57 ;
    END
  END wt_alpha_b[7]
  PIN wt_alpha_b[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 692.01 1132.8 692.31 ;
    END
  END wt_alpha_b[8]
  PIN wt_alpha_b[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 690.75 1132.8 691.05 ;
    END
  END wt_alpha_b[9]
  PIN wt_alpha_b_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 661.77 1132.8 662.07 ;
    END
  END wt_alpha_b_valid
  PIN wt_mix[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 660.51 1132.8 660.81 ;
    END
  END wt_mix[0]
  PIN wt_mix[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 647.91 1132.8 648.21 ;
    END
  END wt_mix[10]
  PIN wt_mix[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 646.65 1132.8 646.95 ;
    END
  END wt_mix[11]
  PIN wt_mix[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 645.39 1132.8 645.69 ;
    END
  END wt_mix[12]
  PIN wt_mix[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 644.13 1132.8 644.43 ;
    END
  END wt_mix[13]
  PIN wt_mix[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 642.87 1132.8 643.17 ;
    END
  END wt_mix[14]
  PIN wt_mix[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 641.61 1132.8 641.91 ;
    END
  END wt_mix[15]
  PIN wt_mix[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 640.35 1132.8 640.65 ;
    END
  END wt_mix[16]
  PIN wt_mix[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 639.09 1132.8 639.39 ;
    END
  END wt_mix[17]
  PIN wt_mix[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 637.83 1132.8 638.13 ;
    END
  END wt_mix[18]
  PIN wt_mix[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 636.57 1132.8 636.87 ;
    END
  END wt_mix[19]
  PIN wt_mix[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 659.25 1132.8 659.55 ;
    END
  END wt_mix[1]
  PIN wt_mix[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 635.31 1132.8 635.61 ;
    END
  END wt_mix[20]
  PIN wt_mix[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 634.05 1132.8 634.35 ;
    END
  END wt_mix[21]
  PIN wt_mix[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 632.79 1132.8 633.09 ;
    END
  END wt_mix[22]
  PIN wt_mix[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 631.53 1132.8 631.83 ;
    END
  END wt_mix[23]
  PIN wt_mix[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 630.27 1132.8 630.57 ;
    END
  END wt_mix[24]
  PIN wt_mix[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 629.01 1132.8 629.31 ;
    END
  END wt_mix[25]
  PIN wt_mix[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 627.75 1132.8 628.05 ;
    END
  END wt_mix[26]
  PIN wt_mix[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 626.49 1132.8 626.79 ;
    END
  END wt_mix[27]
  PIN wt_mix[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 625.23 1132.8 625.53 ;
    END
  END wt_mix[28]
  PIN wt_mix[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 623.97 1132.8 624.27 ;
    END
  END wt_mix[29]
  PIN wt_mix[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 657.99 1132.8 658.29 ;
    END
  END wt_mix[2]
  PIN wt_mix[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 622.71 1132.8 623.01 ;
    END
  END wt_mix[30]
  PIN wt_mix[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 621.45 1132.8 621.75 ;
    END
  END wt_mix[31]
  PIN wt_mix[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 656.73 1132.8 657.03 ;
    END
  END wt_mix[3]
  PIN wt_mix[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 655.47 1132.8 655.77 ;
    END
  END wt_mix[4]
  PIN wt_mix[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 654.21 1132.8 654.51 ;
    END
  END wt_mix[5]
  PIN wt_mix[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 652.95 1132.8 653.25 ;
    END
  END wt_mix[6]
  PIN wt_mix[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 651.69 1132.8 651.99 ;
    END
  END wt_mix[7]
  PIN wt_mix[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 650.43 1132.8 650.73 ;
    END
  END wt_mix[8]
  PIN wt_mix[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 649.17 1132.8 649.47 ;
    END
  END wt_mix[9]
  PIN wt_mix_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1132.2 620.19 1132.8 620.49 ;
    END
  END wt_mix_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1117.92 998.56 1120.92 1000.2 ;
        RECT  1117.92 0 1120.92 1.64 ;
        RECT  1117.92 0 1120.92 1000.2 ;
        RECT  1080.12 998.56 1083.12 1000.2 ;
        RECT  1080.12 0 1083.12 1.64 ;
        RECT  1080.12 0 1083.12 1000.2 ;
        RECT  1042.32 998.56 1045.32 1000.2 ;
        RECT  1042.32 0 1045.32 1.64 ;
        RECT  1042.32 0 1045.32 1000.2 ;
        RECT  1004.52 998.56 1007.52 1000.2 ;
        RECT  1004.52 0 1007.52 1.64 ;
        RECT  1004.52 0 1007.52 1000.2 ;
        RECT  966.72 998.56 969.72 1000.2 ;
        RECT  966.72 0 969.72 1.64 ;
        RECT  966.72 0 969.72 1000.2 ;
        RECT  928.92 998.56 931.92 1000.2 ;
        RECT  928.92 0 931.92 1.64 ;
        RECT  928.92 0 931.92 1000.2 ;
        RECT  891.12 998.56 894.12 1000.2 ;
        RECT  891.12 0 894.12 1.64 ;
        RECT  891.12 0 894.12 1000.2 ;
        RECT  853.32 998.56 856.32 1000.2 ;
        RECT  853.32 0 856.32 1.64 ;
        RECT  853.32 0 856.32 1000.2 ;
        RECT  815.52 998.56 818.52 1000.2 ;
        RECT  815.52 0 818.52 1.64 ;
        RECT  815.52 0 818.52 1000.2 ;
        RECT  777.72 998.56 780.72 1000.2 ;
        RECT  777.72 0 780.72 1.64 ;
        RECT  777.72 0 780.72 1000.2 ;
        RECT  739.92 998.56 742.92 1000.2 ;
        RECT  739.92 0 742.92 1.64 ;
        RECT  739.92 0 742.92 1000.2 ;
        RECT  702.12 998.56 705.12 1000.2 ;
        RECT  702.12 0 705.12 1.64 ;
        RECT  702.12 0 705.12 1000.2 ;
        RECT  664.32 998.56 667.32 1000.2 ;
        RECT  664.32 0 667.32 1.64 ;
        RECT  664.32 0 667.32 1000.2 ;
        RECT  626.52 998.56 629.52 1000.2 ;
        RECT  626.52 0 629.52 1.64 ;
        RECT  626.52 0 629.52 1000.2 ;
        RECT  588.72 998.56 591.72 1000.2 ;
        RECT  588.72 0 591.72 1.64 ;
        RECT  588.72 0 591.72 1000.2 ;
        RECT  550.92 998.56 553.92 1000.2 ;
        RECT  550.92 0 553.92 1.64 ;
        RECT  550.92 0 553.92 1000.2 ;
        RECT  513.12 998.56 516.12 1000.2 ;
        RECT  513.12 0 516.12 1.64 ;
        RECT  513.12 0 516.12 1000.2 ;
        RECT  475.32 998.56 478.32 1000.2 ;
        RECT  475.32 0 478.32 1.64 ;
        RECT  475.32 0 478.32 1000.2 ;
        RECT  437.52 998.56 440.52 1000.2 ;
        RECT  437.52 0 440.52 1.64 ;
        RECT  437.52 0 440.52 1000.2 ;
        RECT  399.72 998.56 402.72 1000.2 ;
        RECT  399.72 0 402.72 1.64 ;
        RECT  399.72 0 402.72 1000.2 ;
        RECT  361.92 998.56 364.92 1000.2 ;
        RECT  361.92 0 364.92 1.64 ;
        RECT  361.92 0 364.92 1000.2 ;
        RECT  324.12 998.56 327.12 1000.2 ;
        RECT  324.12 0 327.12 1.64 ;
        RECT  324.12 0 327.12 1000.2 ;
        RECT  286.32 998.56 289.32 1000.2 ;
        RECT  286.32 0 289.32 1.64 ;
        RECT  286.32 0 289.32 1000.2 ;
        RECT  248.52 998.56 251.52 1000.2 ;
        RECT  248.52 0 251.52 1.64 ;
        RECT  248.52 0 251.52 1000.2 ;
        RECT  210.72 998.56 213.72 1000.2 ;
        RECT  210.72 0 213.72 1.64 ;
        RECT  210.72 0 213.72 1000.2 ;
        RECT  172.92 998.56 175.92 1000.2 ;
        RECT  172.92 0 175.92 1.64 ;
        RECT  172.92 0 175.92 1000.2 ;
        RECT  135.12 998.56 138.12 1000.2 ;
        RECT  135.12 0 138.12 1.64 ;
        RECT  135.12 0 138.12 1000.2 ;
        RECT  97.32 998.56 100.32 1000.2 ;
        RECT  97.32 0 100.32 1.64 ;
        RECT  97.32 0 100.32 1000.2 ;
        RECT  59.52 998.56 62.52 1000.2 ;
        RECT  59.52 0 62.52 1.64 ;
        RECT  59.52 0 62.52 1000.2 ;
        RECT  21.72 998.56 24.72 1000.2 ;
        RECT  21.72 0 24.72 1.64 ;
        RECT  21.72 0 24.72 1000.2 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1099.02 998.56 1102.02 1000.2 ;
        RECT  1099.02 0 1102.02 1.64 ;
        RECT  1099.02 0 1102.02 1000.2 ;
        RECT  1061.22 998.56 1064.22 1000.2 ;
        RECT  1061.22 0 1064.22 1.64 ;
        RECT  1061.22 0 1064.22 1000.2 ;
        RECT  1023.42 998.56 1026.42 1000.2 ;
        RECT  1023.42 0 1026.42 1.64 ;
        RECT  1023.42 0 1026.42 1000.2 ;
        RECT  985.62 998.56 988.62 1000.2 ;
        RECT  985.62 0 988.62 1.64 ;
        RECT  985.62 0 988.62 1000.2 ;
        RECT  947.82 998.56 950.82 1000.2 ;
        RECT  947.82 0 950.82 1.64 ;
        RECT  947.82 0 950.82 1000.2 ;
        RECT  910.02 998.56 913.02 1000.2 ;
        RECT  910.02 0 913.02 1.64 ;
        RECT  910.02 0 913.02 1000.2 ;
        RECT  872.22 998.56 875.22 1000.2 ;
        RECT  872.22 0 875.22 1.64 ;
        RECT  872.22 0 875.22 1000.2 ;
        RECT  834.42 998.56 837.42 1000.2 ;
        RECT  834.42 0 837.42 1.64 ;
        RECT  834.42 0 837.42 1000.2 ;
        RECT  796.62 998.56 799.62 1000.2 ;
        RECT  796.62 0 799.62 1.64 ;
        RECT  796.62 0 799.62 1000.2 ;
        RECT  758.82 998.56 761.82 1000.2 ;
        RECT  758.82 0 761.82 1.64 ;
        RECT  758.82 0 761.82 1000.2 ;
        RECT  721.02 998.56 724.02 1000.2 ;
        RECT  721.02 0 724.02 1.64 ;
        RECT  721.02 0 724.02 1000.2 ;
        RECT  683.22 998.56 686.22 1000.2 ;
        RECT  683.22 0 686.22 1.64 ;
        RECT  683.22 0 686.22 1000.2 ;
        RECT  645.42 998.56 648.42 1000.2 ;
        RECT  645.42 0 648.42 1.64 ;
        RECT  645.42 0 648.42 1000.2 ;
        RECT  607.62 998.56 610.62 1000.2 ;
        RECT  607.62 0 610.62 1.64 ;
        RECT  607.62 0 610.62 1000.2 ;
        RECT  569.82 998.56 572.82 1000.2 ;
        RECT  569.82 0 572.82 1.64 ;
        RECT  569.82 0 572.82 1000.2 ;
        RECT  532.02 998.56 535.02 1000.2 ;
        RECT  532.02 0 535.02 1.64 ;
        RECT  532.02 0 535.02 1000.2 ;
        RECT  494.22 998.56 497.22 1000.2 ;
        RECT  494.22 0 497.22 1.64 ;
        RECT  494.22 0 497.22 1000.2 ;
        RECT  456.42 998.56 459.42 1000.2 ;
        RECT  456.42 0 459.42 1.64 ;
        RECT  456.42 0 459.42 1000.2 ;
        RECT  418.62 998.56 421.62 1000.2 ;
        RECT  418.62 0 421.62 1.64 ;
        RECT  418.62 0 421.62 1000.2 ;
        RECT  380.82 998.56 383.82 1000.2 ;
        RECT  380.82 0 383.82 1.64 ;
        RECT  380.82 0 383.82 1000.2 ;
        RECT  343.02 998.56 346.02 1000.2 ;
        RECT  343.02 0 346.02 1.64 ;
        RECT  343.02 0 346.02 1000.2 ;
        RECT  305.22 998.56 308.22 1000.2 ;
        RECT  305.22 0 308.22 1.64 ;
        RECT  305.22 0 308.22 1000.2 ;
        RECT  267.42 998.56 270.42 1000.2 ;
        RECT  267.42 0 270.42 1.64 ;
        RECT  267.42 0 270.42 1000.2 ;
        RECT  229.62 998.56 232.62 1000.2 ;
        RECT  229.62 0 232.62 1.64 ;
        RECT  229.62 0 232.62 1000.2 ;
        RECT  191.82 998.56 194.82 1000.2 ;
        RECT  191.82 0 194.82 1.64 ;
        RECT  191.82 0 194.82 1000.2 ;
        RECT  154.02 998.56 157.02 1000.2 ;
        RECT  154.02 0 157.02 1.64 ;
        RECT  154.02 0 157.02 1000.2 ;
        RECT  116.22 998.56 119.22 1000.2 ;
        RECT  116.22 0 119.22 1.64 ;
        RECT  116.22 0 119.22 1000.2 ;
        RECT  78.42 998.56 81.42 1000.2 ;
        RECT  78.42 0 81.42 1.64 ;
        RECT  78.42 0 81.42 1000.2 ;
        RECT  40.62 998.56 43.62 1000.2 ;
        RECT  40.62 0 43.62 1.64 ;
        RECT  40.62 0 43.62 1000.2 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0.64 0 1132.8 1000.2 ;
    LAYER Metal2 ;
     RECT  0.64 0 1132.8 1000.2 ;
    LAYER Metal3 ;
     RECT  0.64 0 1132.8 1000.2 ;
    LAYER Metal4 ;
     RECT  0.64 0 1132.8 1000.2 ;
    LAYER Metal5 ;
     RECT  0.64 0 1132.8 1000.2 ;
    LAYER TopMetal1 ;
     RECT  0.64 0 1132.8 1000.2 ;
  END
END plane
END LIBRARY
