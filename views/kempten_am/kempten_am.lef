VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kempten_am
  FOREIGN kempten_am 0 0 ;
  CLASS BLOCK ;
  SIZE 3140.42 BY 1751.68 ;
  PIN cand_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 908.67 3140.42 908.97 ;
    END
  END cand_data[0]
  PIN cand_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 892.35 3140.42 892.65 ;
    END
  END cand_data[10]
  PIN cand_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 901.87 3140.42 902.17 ;
    END
  END cand_data[11]
  PIN cand_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 873.31 3140.42 873.61 ;
    END
  END cand_data[12]
  PIN cand_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 871.95 3140.42 872.25 ;
    END
  END cand_data[13]
  PIN cand_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 877.39 3140.42 877.69 ;
    END
  END cand_data[14]
  PIN cand_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 907.31 3140.42 907.61 ;
    END
  END cand_data[15]
  PIN cand_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 869.23 3140.42 869.53 ;
    END
  END cand_data[16]
  PIN cand_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 882.83 3140.42 883.13 ;
    END
  END cand_data[17]
  PIN cand_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 878.75 3140.42 879.05 ;
    END
  END cand_data[18]
  PIN cand_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 866.51 3140.42 866.81 ;
    END
  END cand_data[19]
  PIN cand_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 895.07 3140.42 895.37 ;
    END
  END cand_data[1]
  PIN cand_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 863.79 3140.42 864.09 ;
    END
  END cand_data[20]
  PIN cand_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 905.95 3140.42 906.25 ;
    END
  END cand_data[21]
  PIN cand_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 903.23 3140.42 903.53 ;
    END
  END cand_data[22]
  PIN cand_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 861.07 3140.42 861.37 ;
    END
  END cand_data[23]
  PIN cand_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 896.43 3140.42 896.73 ;
    END
  END cand_data[24]
  PIN cand_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 881.47 3140.42 881.77 ;
    END
  END cand_data[25]
  PIN cand_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 858.35 3140.42 858.65 ;
    END
  END cand_data[26]
  PIN cand_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 886.91 3140.42 887.21 ;
    END
  END cand_data[27]
  PIN cand_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 855.63 3140.42 855.93 ;
    END
  END cand_data[28]
  PIN cand_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 897.79 3140.42 898.09 ;
    END
  END cand_data[29]
  PIN cand_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 854.27 3140.42 854.57 ;
    END
  END cand_data[2]
  PIN cand_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 856.99 3140.42 857.29 ;
    END
  END cand_data[30]
  PIN cand_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 874.67 3140.42 874.97 ;
    END
  END cand_data[31]
  PIN cand_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 884.19 3140.42 884.49 ;
    END
  END cand_data[32]
  PIN cand_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 859.71 3140.42 860.01 ;
    END
  END cand_data[33]
  PIN cand_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 850.19 3140.42 850.49 ;
    END
  END cand_data[34]
  PIN cand_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 865.15 3140.42 865.45 ;
    END
  END cand_data[35]
  PIN cand_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 885.55 3140.42 885.85 ;
    END
  END cand_data[36]
  PIN cand_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 876.03 3140.42 876.33 ;
    END
  END cand_data[37]
  PIN cand_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 870.59 3140.42 870.89 ;
    END
  END cand_data[38]
  PIN cand_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 847.47 3140.42 847.77 ;
    END
  END cand_data[39]
  PIN cand_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 904.59 3140.42 904.89 ;
    END
  END cand_data[3]
  PIN cand_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 899.15 3140.42 899.45 ;
    END
  END cand_data[40]
  PIN cand_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 880.11 3140.42 880.41 ;
    END
  END cand_data[41]
  PIN cand_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 846.11 3140.42 846.41 ;
    END
  END cand_data[42]
  PIN cand_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 888.27 3140.42 888.57 ;
    END
  END cand_data[43]
  PIN cand_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 848.83 3140.42 849.13 ;
    END
  END cand_data[44]
  PIN cand_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 862.43 3140.42 862.73 ;
    END
  END cand_data[45]
  PIN cand_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 844.75 3140.42 845.05 ;
    END
  END cand_data[46]
  PIN cand_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 889.63 3140.42 889.93 ;
    END
  END cand_data[47]
  PIN cand_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 867.87 3140.42 868.17 ;
    END
  END cand_data[4]
  PIN cand_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 900.51 3140.42 900.81 ;
    END
  END cand_data[5]
  PIN cand_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 851.55 3140.42 851.85 ;
    END
  END cand_data[6]
  PIN cand_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 890.99 3140.42 891.29 ;
    END
  END cand_data[7]
  PIN cand_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 852.91 3140.42 853.21 ;
    END
  END cand_data[8]
  PIN cand_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 843.39 3140.42 843.69 ;
    END
  END cand_data[9]
  PIN cand_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  3139.62 893.71 3140.42 894.01 ;
    END
  END cand_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1666.74 0 1666.88 0.485 ;
    END
  END clk
  PIN hit_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 673.39 0.8 673.69 ;
    END
  END hit_first
  PIN hit_strip[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1724.67 0.8 1724.97 ;
    END
  END hit_strip[0]
  PIN hit_strip[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1696.11 0.8 1696.41 ;
    END
  END hit_strip[10]
  PIN hit_strip[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1697.47 0.8 1697.77 ;
    END
  END hit_strip[11]
  PIN hit_strip[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1698.83 0.8 1699.13 ;
    END
  END hit_strip[12]
  PIN hit_strip[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1700.19 0.8 1700.49 ;
    END
  END hit_strip[13]
  PIN hit_strip[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1701.55 0.8 1701.85 ;
    END
  END hit_strip[14]
  PIN hit_strip[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1702.91 0.8 1703.21 ;
    END
  END hit_strip[15]
  PIN hit_strip[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1704.27 0.8 1704.57 ;
    END
  END hit_strip[16]
  PIN hit_strip[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1705.63 0.8 1705.93 ;
    END
  END hit_strip[17]
  PIN hit_strip[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1706.99 0.8 1707.29 ;
    END
  END hit_strip[18]
  PIN hit_strip[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1708.35 0.8 1708.65 ;
    END
  END hit_strip[19]
  PIN hit_strip[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1709.71 0.8 1710.01 ;
    END
  END hit_strip[1]
  PIN hit_strip[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 703.31 0.8 703.61 ;
    END
  END hit_strip[20]
  PIN hit_strip[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 730.51 0.8 730.81 ;
    END
  END hit_strip[21]
  PIN hit_strip[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 684.27 0.8 684.57 ;
    END
  END hit_strip[22]
  PIN hit_strip[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 701.95 0.8 702.25 ;
    END
  END hit_strip[23]
  PIN hit_strip[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 729.15 0.8 729.45 ;
    END
  END hit_strip[24]
  PIN hit_strip[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 712.83 0.8 713.13 ;
    END
  END hit_strip[25]
  PIN hit_strip[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 682.91 0.8 683.21 ;
    END
  END hit_strip[26]
  PIN hit_strip[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 723.71 0.8 724.01 ;
    END
  END hit_strip[27]
  PIN hit_strip[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 727.79 0.8 728.09 ;
    END
  END hit_strip[28]
  PIN hit_strip[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 699.23 0.8 699.53 ;
    END
  END hit_strip[29]
  PIN hit_strip[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1711.07 0.8 1711.37 ;
    END
  END hit_strip[2]
  PIN hit_strip[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 681.55 0.8 681.85 ;
    END
  END hit_strip[30]
  PIN hit_strip[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 674.75 0.8 675.05 ;
    END
  END hit_strip[31]
  PIN hit_strip[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 697.87 0.8 698.17 ;
    END
  END hit_strip[32]
  PIN hit_strip[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 710.11 0.8 710.41 ;
    END
  END hit_strip[33]
  PIN hit_strip[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 680.19 0.8 680.49 ;
    END
  END hit_strip[34]
  PIN hit_strip[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 696.51 0.8 696.81 ;
    END
  END hit_strip[35]
  PIN hit_strip[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 676.11 0.8 676.41 ;
    END
  END hit_strip[36]
  PIN hit_strip[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 707.39 0.8 707.69 ;
    END
  END hit_strip[37]
  PIN hit_strip[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 695.15 0.8 695.45 ;
    END
  END hit_strip[38]
  PIN hit_strip[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 726.43 0.8 726.73 ;
    END
  END hit_strip[39]
  PIN hit_strip[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1712.43 0.8 1712.73 ;
    END
  END hit_strip[3]
  PIN hit_strip[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 719.63 0.8 719.93 ;
    END
  END hit_strip[40]
  PIN hit_strip[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 693.79 0.8 694.09 ;
    END
  END hit_strip[41]
  PIN hit_strip[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 718.27 0.8 718.57 ;
    END
  END hit_strip[42]
  PIN hit_strip[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 704.67 0.8 704.97 ;
    END
  END hit_strip[43]
  PIN hit_strip[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 692.43 0.8 692.73 ;
    END
  END hit_strip[44]
  PIN hit_strip[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 725.07 0.8 725.37 ;
    END
  END hit_strip[45]
  PIN hit_strip[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 715.55 0.8 715.85 ;
    END
  END hit_strip[46]
  PIN hit_strip[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 691.07 0.8 691.37 ;
    END
  END hit_strip[47]
  PIN hit_strip[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 714.19 0.8 714.49 ;
    END
  END hit_strip[48]
  PIN hit_strip[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 731.87 0.8 732.17 ;
    END
  END hit_strip[49]
  PIN hit_strip[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1713.79 0.8 1714.09 ;
    END
  END hit_strip[4]
  PIN hit_strip[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 689.71 0.8 690.01 ;
    END
  END hit_strip[50]
  PIN hit_strip[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 720.99 0.8 721.29 ;
    END
  END hit_strip[51]
  PIN hit_strip[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 711.47 0.8 711.77 ;
    END
  END hit_strip[52]
  PIN hit_strip[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 700.59 0.8 700.89 ;
    END
  END hit_strip[53]
  PIN hit_strip[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 688.35 0.8 688.65 ;
    END
  END hit_strip[54]
  PIN hit_strip[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 678.83 0.8 679.13 ;
    END
  END hit_strip[55]
  PIN hit_strip[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 708.75 0.8 709.05 ;
    END
  END hit_strip[56]
  PIN hit_strip[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 733.23 0.8 733.53 ;
    END
  END hit_strip[57]
  PIN hit_strip[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 686.99 0.8 687.29 ;
    END
  END hit_strip[58]
  PIN hit_strip[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 716.91 0.8 717.21 ;
    END
  END hit_strip[59]
  PIN hit_strip[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1715.15 0.8 1715.45 ;
    END
  END hit_strip[5]
  PIN hit_strip[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1716.51 0.8 1716.81 ;
    END
  END hit_strip[6]
  PIN hit_strip[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1717.87 0.8 1718.17 ;
    END
  END hit_strip[7]
  PIN hit_strip[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1719.23 0.8 1719.53 ;
    END
  END hit_strip[8]
  PIN hit_strip[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1720.59 0.8 1720.89 ;
    END
  END hit_strip[9]
  PIN hit_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1721.95 0.8 1722.25 ;
    END
  END hit_valid[0]
  PIN hit_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 1723.31 0.8 1723.61 ;
    END
  END hit_valid[1]
  PIN hit_valid[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 706.03 0.8 706.33 ;
    END
  END hit_valid[2]
  PIN hit_valid[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 677.47 0.8 677.77 ;
    END
  END hit_valid[3]
  PIN hit_valid[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 685.63 0.8 685.93 ;
    END
  END hit_valid[4]
  PIN hit_valid[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 722.35 0.8 722.65 ;
    END
  END hit_valid[5]
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1462.5 0 1462.64 0.485 ;
    END
  END ring_clk
  PIN ring_din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1463.42 0 1463.56 0.485 ;
    END
  END ring_din[0]
  PIN ring_din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1464.34 0 1464.48 0.485 ;
    END
  END ring_din[1]
  PIN ring_din[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1465.26 0 1465.4 0.485 ;
    END
  END ring_din[2]
  PIN ring_din[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1466.18 0 1466.32 0.485 ;
    END
  END ring_din[3]
  PIN ring_din[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1467.1 0 1467.24 0.485 ;
    END
  END ring_din[4]
  PIN ring_din[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1468.02 0 1468.16 0.485 ;
    END
  END ring_din[5]
  PIN ring_din[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1468.94 0 1469.08 0.485 ;
    END
  END ring_din[6]
  PIN ring_din[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1469.86 0 1470 0.485 ;
    END
  END ring_din[7]
  PIN ring_dout[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1470.78 0 1470.92 0.485 ;
    END
  END ring_dout[0]
  PIN ring_dout[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1471.7 0 1471.84 0.485 ;
    END
  END ring_dout[1]
  PIN ring_dout[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1472.62 0 1472.76 0.485 ;
    END
  END ring_dout[2]
  PIN ring_dout[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1473.54 0 1473.68 0.485 ;
    END
  END ring_dout[3]
  PIN ring_dout[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1474.46 0 1474.6 0.485 ;
    END
  END ring_dout[4]
  PIN ring_dout[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1475.38 0 1475.52 0.485 ;
    END
  END ring_dout[5]
  PIN ring_dout[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1476.3 0 1476.44 0.485 ;
    END
  END ring_dout[6]
  PIN ring_dout[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1477.22 0 1477.36 0.485 ;
    END
  END ring_dout[7]
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1461.58 0 1461.72 0.485 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1665.82 0 1665.96 0.485 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1885.7 0 1885.84 0.485 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1884.78 0 1884.92 0.485 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1863.62 0 1863.76 0.485 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1873.74 0 1873.88 0.485 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1871.9 0 1872.04 0.485 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1872.82 0 1872.96 0.485 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2000.7 0 2000.84 0.485 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2057.74 0 2057.88 0.485 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1889.38 0 1889.52 0.485 ;
    END
  END scan_in[16]
  PIN scan_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1887.54 0 1887.68 0.485 ;
    END
  END scan_in[17]
  PIN scan_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1888.46 0 1888.6 0.485 ;
    END
  END scan_in[18]
  PIN scan_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1886.62 0 1886.76 0.485 ;
    END
  END scan_in[19]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1874.66 0 1874.8 0.485 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1881.1 0 1881.24 0.485 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1865.46 0 1865.6 0.485 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1875.58 0 1875.72 0.485 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1870.98 0 1871.12 0.485 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2001.62 0 2001.76 0.485 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2060.5 0 2060.64 0.485 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1862.7 0 1862.84 0.485 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1876.5 0 1876.64 0.485 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1868.22 0 1868.36 0.485 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1867.3 0 1867.44 0.485 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1877.42 0 1877.56 0.485 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1879.26 0 1879.4 0.485 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1920.66 0 1920.8 0.485 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2055.9 0 2056.04 0.485 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2059.58 0 2059.72 0.485 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1882.02 0 1882.16 0.485 ;
    END
  END scan_out[16]
  PIN scan_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1878.34 0 1878.48 0.485 ;
    END
  END scan_out[17]
  PIN scan_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1866.38 0 1866.52 0.485 ;
    END
  END scan_out[18]
  PIN scan_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1870.06 0 1870.2 0.485 ;
    END
  END scan_out[19]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1861.78 0 1861.92 0.485 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1883.86 0 1884 0.485 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1869.14 0 1869.28 0.485 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1882.94 0 1883.08 0.485 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1921.58 0 1921.72 0.485 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2056.82 0 2056.96 0.485 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  2058.66 0 2058.8 0.485 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1864.54 0 1864.68 0.485 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1880.18 0 1880.32 0.485 ;
    END
  END scan_out[9]
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  3138.82 1717.88 3140.42 1723.88 ;
        RECT  0 1717.88 1.6 1723.88 ;
        RECT  3138.82 1597.88 3140.42 1603.88 ;
        RECT  0 1597.88 1.6 1603.88 ;
        RECT  3138.82 1477.88 3140.42 1483.88 ;
        RECT  0 1477.88 1.6 1483.88 ;
        RECT  3138.82 1357.88 3140.42 1363.88 ;
        RECT  0 1357.88 1.6 1363.88 ;
        RECT  3138.82 1237.88 3140.42 1243.88 ;
        RECT  0 1237.88 1.6 1243.88 ;
        RECT  3138.82 1117.88 3140.42 1123.88 ;
        RECT  0 1117.88 1.6 1123.88 ;
        RECT  3138.82 997.88 3140.42 1003.88 ;
        RECT  0 997.88 1.6 1003.88 ;
        RECT  3138.82 877.88 3140.42 883.88 ;
        RECT  0 877.88 1.6 883.88 ;
        RECT  3138.82 757.88 3140.42 763.88 ;
        RECT  0 757.88 1.6 763.88 ;
        RECT  3138.82 637.88 3140.42 643.88 ;
        RECT  0 637.88 1.6 643.88 ;
        RECT  3138.82 517.88 3140.42 523.88 ;
        RECT  0 517.88 1.6 523.88 ;
        RECT  3138.82 397.88 3140.42 403.88 ;
        RECT  0 397.88 1.6 403.88 ;
        RECT  3138.82 277.88 3140.42 283.88 ;
        RECT  0 277.88 1.6 283.88 ;
        RECT  3138.82 157.88 3140.42 163.88 ;
        RECT  0 157.88 1.6 163.88 ;
        RECT  3138.82 37.88 3140.42 43.88 ;
        RECT  0 37.88 1.6 43.88 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  3138.82 1657.88 3140.42 1663.88 ;
        RECT  0 1657.88 1.6 1663.88 ;
        RECT  3138.82 1537.88 3140.42 1543.88 ;
        RECT  0 1537.88 1.6 1543.88 ;
        RECT  3138.82 1417.88 3140.42 1423.88 ;
        RECT  0 1417.88 1.6 1423.88 ;
        RECT  3138.82 1297.88 3140.42 1303.88 ;
        RECT  0 1297.88 1.6 1303.88 ;
        RECT  3138.82 1177.88 3140.42 1183.88 ;
        RECT  0 1177.88 1.6 1183.88 ;
        RECT  3138.82 1057.88 3140.42 1063.88 ;
        RECT  0 1057.88 1.6 1063.88 ;
        RECT  3138.82 937.88 3140.42 943.88 ;
        RECT  0 937.88 1.6 943.88 ;
        RECT  3138.82 817.88 3140.42 823.88 ;
        RECT  0 817.88 1.6 823.88 ;
        RECT  3138.82 697.88 3140.42 703.88 ;
        RECT  0 697.88 1.6 703.88 ;
        RECT  3138.82 577.88 3140.42 583.88 ;
        RECT  0 577.88 1.6 583.88 ;
        RECT  3138.82 457.88 3140.42 463.88 ;
        RECT  0 457.88 1.6 463.88 ;
        RECT  3138.82 337.88 3140.42 343.88 ;
        RECT  0 337.88 1.6 343.88 ;
        RECT  3138.82 217.88 3140.42 223.88 ;
        RECT  0 217.88 1.6 223.88 ;
        RECT  3138.82 97.88 3140.42 103.88 ;
        RECT  0 97.88 1.6 103.88 ;
    END
  END VPWR
  OBS
    LAYER nwell ;
     RECT  0 0 3140.42 1741.04 ;
    LAYER pwell ;
     RECT  0 0 3140.42 1741.04 ;
    LAYER li1 ;
     RECT  0 0 3140.42 1741.04 ;
    LAYER met1 ;
     RECT  0 0 3140.42 1741.04 ;
    LAYER met2 ;
     RECT  0 0 3140.42 1741.04 ;
    LAYER met3 ;
     RECT  0 0 3140.42 1741.04 ;
    LAYER met4 ;
     RECT  0 0 3140.42 1741.04 ;
    LAYER met5 ;
     RECT  0 0 3140.42 1741.04 ;
  END
END kempten_am
END LIBRARY
