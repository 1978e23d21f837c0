.. Written by make r31-eco-table (flow/scripts/eco_table.py) from the ECO stage's change report and the final DEF of release 3.1.

====================  ================  ========  ============  =================  =====================
cell                  kind              group     place (um)    to the slave (um)  drives
====================  ================  ========  ============  =================  =====================
``spare_00_flop_0``   sg13g2_sdfrbpq_1  spare_00  236.2, 234.4  63                 eco_write_ready_q
``spare_00_ao21_0``   sg13g2_a21o_1     spare_00  224.2, 234.4  51                 eco_write_ready_next
``spare_00_nand2_0``  sg13g2_nand2_1    spare_00  216.5, 234.4  43                 eco_write_valids_n
``spare_00_nor2_0``   sg13g2_nor2_1     spare_00  220.3, 234.4  47                 eco_write_take
``spare_00_nor2_1``   sg13g2_nor2_1     spare_00  222.2, 234.4  49                 eco_write_start_free
``spare_06_flop_0``   sg13g2_sdfrbpq_1  spare_06  236.2, 510.3  328                eco_read_ready_q
``spare_06_nand2_0``  sg13g2_nand2_1    spare_06  216.5, 510.3  319                eco_read_wanted_n
``spare_06_nor2_0``   sg13g2_nor2_1     spare_06  220.3, 510.3  323                eco_read_ready_next
``spare_06_buf_0``    sg13g2_buf_1      spare_06  212.6, 510.3  316                eco_read_arvalid
``spare_06_nor2_1``   sg13g2_nor2_1     spare_06  222.2, 510.3  325                eco_read_start_free
``spare_00_buf_0``    sg13g2_buf_1      spare_00  212.6, 234.4  40                 eco_write_scan_enable
``spare_06_buf_1``    sg13g2_buf_1      spare_06  214.6, 510.3  317                eco_read_scan_enable
====================  ================  ========  ============  =================  =====================

==============================  ===========================================================================================================================  =============================================================================================================
net                             pins connected                                                                                                               pins taken off
==============================  ===========================================================================================================================  =============================================================================================================
``_1111_``                      spare_00_flop_0/SCD                                                                                                          u_regs/u_axi/w_full$_DFFE_PP_/SCD
``_1113_``                      spare_06_nor2_1/A rebuffer8860/A spare_06_flop_0/SCD                                                                         u_regs/u_axi/ar_full$_DFFE_PP_/SCD
``_1115_``                      spare_00_nor2_1/A rebuffer12315/A                                                                                            -
``_1197_``                      u_regs/u_axi/bvalid$_DFFE_PP_/RESET_B u_regs/u_axi/rvalid$_DFFE_PP_/RESET_B spare_00_flop_0/RESET_B spare_06_flop_0/RESET_B  -
``_1200_``                      -                                                                                                                            u_regs/u_axi/_0571_/B
``_1204_``                      -                                                                                                                            u_regs/u_axi/_0573_/C
``clknet_leaf_0_u_regs__042_``  spare_00_flop_0/CLK spare_06_flop_0/CLK                                                                                      -
``eco_read_arvalid``            spare_06_buf_0/X spare_06_nand2_0/B                                                                                          -
``eco_read_ready_next``         spare_06_nor2_0/Y spare_06_flop_0/D                                                                                          -
``eco_read_ready_q``            spare_06_flop_0/Q rebuffer4815/A spare_06_nor2_0/B u_regs/u_axi/ar_full$_DFFE_PP_/SCD                                        -
``eco_read_scan_enable``        spare_06_buf_1/X spare_06_flop_0/SCE                                                                                         -
``eco_read_start_free``         spare_06_nor2_1/Y u_regs/u_axi/_0573_/C                                                                                      -
``eco_read_wanted_n``           spare_06_nand2_0/Y spare_06_nor2_0/A                                                                                         -
``eco_write_ready_next``        spare_00_ao21_0/X spare_00_flop_0/D                                                                                          -
``eco_write_ready_q``           spare_00_flop_0/Q rebuffer8398/A u_regs/u_axi/w_full$_DFFE_PP_/SCD                                                           -
``eco_write_scan_enable``       spare_00_buf_0/X spare_00_flop_0/SCE spare_06_buf_1/A                                                                        -
``eco_write_start_free``        spare_00_nor2_1/Y u_regs/u_axi/_0571_/B                                                                                      -
``eco_write_take``              spare_00_nor2_0/Y u_regs/u_axi/_0611_/A_N                                                                                    -
``eco_write_valids_n``          spare_00_nand2_0/Y spare_00_nor2_0/A                                                                                         -
``net11794``                    spare_06_buf_0/A                                                                                                             -
``net11805``                    spare_00_nand2_0/A                                                                                                           -
``net11844``                    spare_00_nand2_0/B                                                                                                           -
``net4522``                     spare_00_nor2_1/B spare_06_nor2_1/B                                                                                          u_regs/u_axi/_1093_/A1
``net4817``                     spare_06_nand2_0/A                                                                                                           rebuffer4815/A
``net4818``                     -                                                                                                                            rebuffer12315/A
``net4822``                     -                                                                                                                            rebuffer8860/A
``net8398``                     spare_00_ao21_0/A2 spare_00_nor2_0/B                                                                                         -
``net8399``                     spare_00_ao21_0/A1                                                                                                           rebuffer8398/A
``net9169``                     -                                                                                                                            u_regs/u_axi/bvalid$_DFFE_PP_/RESET_B u_regs/u_axi/rvalid$_DFFE_PP_/RESET_B
``scan_enable_tree_5_0_n``      spare_00_buf_0/A                                                                                                             -
``spare_00_tie_0_lo``           u_regs/u_axi/_1093_/A1                                                                                                       spare_00_nand2_0/A spare_00_nand2_0/B spare_00_buf_0/A
``spare_00_tie_1_lo``           -                                                                                                                            spare_00_ao21_0/A1 spare_00_ao21_0/A2 spare_00_nor2_0/A spare_00_nor2_0/B spare_00_nor2_1/A spare_00_nor2_1/B
``spare_00_tie_2_lo``           -                                                                                                                            spare_00_flop_0/D spare_00_flop_0/CLK spare_00_flop_0/SCE spare_00_flop_0/SCD
``spare_00_tie_3_lo``           -                                                                                                                            spare_00_flop_0/RESET_B
``spare_06_tie_0_lo``           -                                                                                                                            spare_06_nand2_0/A spare_06_buf_0/A spare_06_nand2_0/B spare_06_buf_1/A
``spare_06_tie_1_lo``           -                                                                                                                            spare_06_nor2_0/A spare_06_nor2_0/B spare_06_nor2_1/A spare_06_nor2_1/B
``spare_06_tie_2_lo``           -                                                                                                                            spare_06_flop_0/D spare_06_flop_0/CLK spare_06_flop_0/SCE spare_06_flop_0/SCD
``spare_06_tie_3_lo``           -                                                                                                                            spare_06_flop_0/RESET_B
``u_regs/u_axi/_0038_``         -                                                                                                                            u_regs/u_axi/_0611_/A_N
==============================  ===========================================================================================================================  =============================================================================================================
