.. Written by make r2-spare-table (flow/scripts/spare_table.py).

Spare cell groups as placed, from commit 86e99cf, build/odc2/final.def. Cells are the lower-left corners.

========  ============  =====  ============  ============
group     placed for    cells  x (um)        y (um)
========  ============  =====  ============  ============
spare_00  grid          16     210 to 259    234 to 234
spare_01  grid          16     668 to 717    234 to 234
spare_02  grid          16     1125 to 1174  234 to 234
spare_03  grid          16     1583 to 1632  291 to 291
spare_04  grid          16     2040 to 2089  291 to 291
spare_05  grid          16     2498 to 2547  291 to 291
spare_06  grid          16     210 to 259    510 to 510
spare_07  grid          16     702 to 751    692 to 692
spare_08  grid          16     1125 to 1174  692 to 692
spare_09  grid          16     1583 to 1632  692 to 692
spare_10  grid          16     2005 to 2054  692 to 692
spare_11  grid          16     2498 to 2547  510 to 510
spare_12  grid          16     210 to 259    1055 to 1055
spare_13  grid          16     702 to 751    1149 to 1149
spare_14  grid          16     1125 to 1174  1149 to 1149
spare_15  grid          16     1583 to 1632  1149 to 1149
spare_16  grid          16     2005 to 2054  1149 to 1149
spare_17  grid          16     2498 to 2547  1055 to 1055
spare_18  grid          16     210 to 259    1599 to 1599
spare_19  grid          16     668 to 717    1599 to 1599
spare_20  grid          16     1125 to 1174  1606 to 1606
spare_21  grid          16     1583 to 1632  1606 to 1606
spare_22  grid          16     2040 to 2089  1599 to 1599
spare_23  grid          16     2498 to 2547  1599 to 1599
spare_24  u_enc/u_pack  16     704 to 753    469 to 469
spare_25  u_enc/u_pack  16     926 to 975    446 to 446
spare_26  u_enc/u_pack  16     1058 to 1107  620 to 620
spare_27  u_sm          16     1024 to 1073  374 to 374
spare_28  u_sm          16     1271 to 1320  374 to 374
spare_29  u_sm          16     1566 to 1615  673 to 673
spare_30  u_mbist       16     1204 to 1253  627 to 627
spare_31  u_mbist       16     1299 to 1348  794 to 794
========  ============  =====  ============  ============
