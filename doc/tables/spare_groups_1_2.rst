.. Written by make spare-table (flow/scripts/spare_table.py).

Spare cell groups as placed, from commit 64238fe, build/odc_eco2/final.def. Cells are the lower-left corners.

========  ============  =====  ============  ============
group     placed for    cells  x (um)        y (um)
========  ============  =====  ============  ============
spare_00  grid          16     222 to 255    242 to 249
spare_01  grid          16     646 to 664    231 to 238
spare_02  grid          16     1122 to 1178  212 to 227
spare_03  grid          16     1591 to 1620  291 to 302
spare_04  grid          16     2040 to 2080  291 to 306
spare_05  grid          16     2520 to 2561  295 to 306
spare_06  grid          16     218 to 247    491 to 510
spare_07  grid          16     722 to 733    692 to 703
spare_08  grid          16     1151 to 1178  684 to 699
spare_09  grid          16     1575 to 1625  684 to 696
spare_10  grid          16     2038 to 2053  665 to 677
spare_11  grid          16     2507 to 2532  495 to 503
spare_12  grid          16     219 to 241    1021 to 1055
spare_13  grid          16     702 to 726    1138 to 1168
spare_14  grid          16     1163 to 1194  1134 to 1168
spare_15  grid          16     1601 to 1612  1138 to 1157
spare_16  grid          16     2025 to 2052  1134 to 1157
spare_17  grid          16     2504 to 2522  1028 to 1055
spare_18  grid          16     228 to 242    1580 to 1591
spare_19  grid          16     669 to 695    1588 to 1599
spare_20  grid          16     1132 to 1153  1501 to 1512
spare_21  grid          16     1679 to 1693  1523 to 1554
spare_22  grid          16     2047 to 2059  1591 to 1606
spare_23  grid          16     2497 to 2532  1584 to 1599
spare_24  u_enc/u_pack  16     703 to 756    438 to 507
spare_25  u_enc/u_pack  16     949 to 961    435 to 457
spare_26  u_enc/u_pack  16     1068 to 1100  616 to 627
spare_27  u_sm          16     1029 to 1074  363 to 389
spare_28  u_sm          16     1282 to 1311  359 to 393
spare_29  u_sm          16     1579 to 1606  658 to 684
spare_30  u_mbist       16     1220 to 1241  612 to 643
spare_31  u_mbist       16     1307 to 1343  786 to 798
========  ============  =====  ============  ============
