# ECO 2 spare mapping, written by scripts/eco2_plan.py from the cones of make eco2-cones
# and the derivative's routed DEF (make GRADE=cardigan_seq_compact ECO=eco2 eco2-map).
# connect: pin:INST/PIN is the net on that pin before the change, net:NAME a new net, tie the
# cluster's tie net; kind port: the input of the port's buffer, or the port where it has none
instance,kind,pin,connect
spare_c24_inv4,inv4,A,pin:u_regs.waiting$_SDFF_PP0_/QN
spare_c24_inv4,inv4,Y,net:eco2_id_01
spare_c24_inv2,inv2,A,pin:u_reg_port.cmd_valid$_SDFF_PP0_/QN
spare_c24_inv2,inv2,Y,net:eco2_id_02
spare_c34_oai21,oai21,A1,pin:u_reg_port.cmd_addr\[7\]$_DFFE_PP_/QN
spare_c34_oai21,oai21,A2,pin:u_reg_port.cmd_addr\[7\]$_DFFE_PP_/QN
spare_c34_oai21,oai21,B,pin:u_reg_port.cmd_addr\[6\]$_DFFE_PP_/QN
spare_c34_oai21,oai21,Y,net:eco2_id_03
spare_c34_aoi21,aoi21,A1,pin:u_reg_port.cmd_addr\[4\]$_DFFE_PP_/QN
spare_c34_aoi21,aoi21,A2,pin:u_reg_port.cmd_addr\[5\]$_DFFE_PP_/QN
spare_c34_aoi21,aoi21,B,tie
spare_c34_aoi21,aoi21,Y,net:eco2_id_04
spare_c34_aoi22,aoi22,A1,net:eco2_id_03
spare_c34_aoi22,aoi22,A2,net:eco2_id_03
spare_c34_aoi22,aoi22,B1,net:eco2_id_04
spare_c34_aoi22,aoi22,B2,net:eco2_id_04
spare_c34_aoi22,aoi22,Y,net:eco2_id_05
spare_c24_nand2,nand2,A,pin:u_reg_port.cmd_addr\[2\]$_DFFE_PP_/QN
spare_c24_nand2,nand2,B,pin:u_reg_port.cmd_addr\[3\]$_DFFE_PP_/QN
spare_c24_nand2,nand2,Y,net:eco2_id_06
spare_c34_oai22,oai22,A1,pin:u_reg_port.cmd_addr\[0\]$_DFFE_PP_/QN
spare_c34_oai22,oai22,A2,pin:u_reg_port.cmd_addr\[0\]$_DFFE_PP_/QN
spare_c34_oai22,oai22,B1,pin:u_reg_port.cmd_addr\[1\]$_DFFE_PP_/QN
spare_c34_oai22,oai22,B2,pin:u_reg_port.cmd_addr\[1\]$_DFFE_PP_/QN
spare_c34_oai22,oai22,Y,net:eco2_id_07
spare_c24_nor2,nor2,A,net:eco2_id_06
spare_c24_nor2,nor2,B,net:eco2_id_07
spare_c24_nor2,nor2,Y,net:eco2_id_08
spare_c24_oai21,oai21,A1,net:eco2_id_01
spare_c24_oai21,oai21,A2,net:eco2_id_02
spare_c24_oai21,oai21,B,net:eco2_id_08
spare_c24_oai21,oai21,Y,net:eco2_id_09
spare_c33_nor2,nor2,A,net:eco2_id_09
spare_c33_nor2,nor2,B,net:eco2_id_09
spare_c33_nor2,nor2,Y,net:eco2_id_10
spare_c34_inv2,inv2,A,pin:u_reg_port.cmd_we$_DFFE_PP_/QN
spare_c34_inv2,inv2,Y,net:eco2_id_11
spare_c34_nand2,nand2,A,pin:u_reg_port.cmd_addr\[9\]$_DFFE_PP_/QN
spare_c34_nand2,nand2,B,pin:u_reg_port.cmd_addr\[8\]$_DFFE_PP_/QN
spare_c34_nand2,nand2,Y,net:eco2_id_12
spare_c34_nor2,nor2,A,net:eco2_id_11
spare_c34_nor2,nor2,B,net:eco2_id_12
spare_c34_nor2,nor2,Y,net:eco2_id_13
spare_c33_oai21,oai21,A1,net:eco2_id_13
spare_c33_oai21,oai21,A2,net:eco2_id_13
spare_c33_oai21,oai21,B,net:eco2_id_05
spare_c33_oai21,oai21,Y,net:eco2_id_14
spare_c33_nand2,nand2,A,net:eco2_id_14
spare_c33_nand2,nand2,B,net:eco2_id_14
spare_c33_nand2,nand2,Y,net:eco2_id_15
spare_c33_inv2,inv2,A,pin:_053712_/B2
spare_c33_inv2,inv2,Y,net:eco2_id_16
spare_c33_aoi21,aoi21,A1,net:eco2_id_10
spare_c33_aoi21,aoi21,A2,net:eco2_id_15
spare_c33_aoi21,aoi21,B,net:eco2_id_16
spare_c33_aoi21,aoi21,Y,net:eco2_id_term_b_id
spare_c33_inv4,inv4,A,pin:_053712_/A2
spare_c33_inv4,inv4,Y,net:eco2_id_17
spare_c33_aoi22,aoi22,A1,net:eco2_id_10
spare_c33_aoi22,aoi22,A2,net:eco2_id_15
spare_c33_aoi22,aoi22,B1,net:eco2_id_17
spare_c33_aoi22,aoi22,B2,net:eco2_id_17
spare_c33_aoi22,aoi22,Y,net:eco2_id_term_a_id
spare_c33_oai22,oai22,A1,net:eco2_id_09
spare_c33_oai22,oai22,A2,net:eco2_id_14
spare_c33_oai22,oai22,B1,pin:_053780_/A
spare_c33_oai22,oai22,B2,pin:_053780_/A
spare_c33_oai22,oai22,Y,net:eco2_id_d1
_053712_,AO332x1_ASAP7_75t_R,A2,net:eco2_id_term_a_id
_053712_,AO332x1_ASAP7_75t_R,A3,net:eco2_id_term_a_id
_053712_,AO332x1_ASAP7_75t_R,B2,net:eco2_id_term_b_id
u_regs.cmd_rdata\[1\]$_DFFE_PP_,SDFHx1_ASAP7_75t_R,D,net:eco2_id_d1
spare_c17_oai22,oai22,A1,pin:u_history.out_data\[1\]$_SDFFE_PP0P_/QN
spare_c17_oai22,oai22,A2,pin:u_history.out_data\[1\]$_SDFFE_PP0P_/QN
spare_c17_oai22,oai22,B1,pin:u_history.out_data\[2\]$_SDFFE_PP0P_/QN
spare_c17_oai22,oai22,B2,pin:u_history.out_data\[2\]$_SDFFE_PP0P_/QN
spare_c17_oai22,oai22,Y,net:eco2_slot0_01
spare_c17_inv2,inv2,A,net:eco2_slot0_01
spare_c17_inv2,inv2,Y,net:eco2_slot0_02
spare_c17_aoi21,aoi21,A1,pin:u_history.out_data\[7\]$_SDFFE_PP0P_/QN
spare_c17_aoi21,aoi21,A2,pin:u_history.out_data\[8\]$_SDFFE_PP0P_/QN
spare_c17_aoi21,aoi21,B,tie
spare_c17_aoi21,aoi21,Y,net:eco2_slot0_03
spare_c17_oai21,oai21,A1,pin:u_history.out_data\[9\]$_SDFFE_PP0P_/QN
spare_c17_oai21,oai21,A2,pin:u_history.out_data\[9\]$_SDFFE_PP0P_/QN
spare_c17_oai21,oai21,B,pin:u_history.out_data\[10\]$_SDFFE_PP0P_/QN
spare_c17_oai21,oai21,Y,net:eco2_slot0_04
spare_c07_nor2,nor2,A,net:eco2_slot0_03
spare_c07_nor2,nor2,B,net:eco2_slot0_04
spare_c07_nor2,nor2,Y,net:eco2_slot0_05
spare_c17_nand2,nand2,A,pin:u_history.out_data\[5\]$_SDFFE_PP0P_/QN
spare_c17_nand2,nand2,B,pin:u_history.out_data\[6\]$_SDFFE_PP0P_/QN
spare_c17_nand2,nand2,Y,net:eco2_slot0_06
spare_c17_aoi22,aoi22,A1,pin:u_history.out_data\[3\]$_SDFFE_PP0P_/QN
spare_c17_aoi22,aoi22,A2,pin:u_history.out_data\[4\]$_SDFFE_PP0P_/QN
spare_c17_aoi22,aoi22,B1,tie
spare_c17_aoi22,aoi22,B2,tie
spare_c17_aoi22,aoi22,Y,net:eco2_slot0_07
spare_c17_nor2,nor2,A,net:eco2_slot0_06
spare_c17_nor2,nor2,B,net:eco2_slot0_07
spare_c17_nor2,nor2,Y,net:eco2_slot0_08
spare_c07_oai22,oai22,A1,net:eco2_slot0_02
spare_c07_oai22,oai22,A2,net:eco2_slot0_02
spare_c07_oai22,oai22,B1,net:eco2_slot0_08
spare_c07_oai22,oai22,B2,net:eco2_slot0_08
spare_c07_oai22,oai22,Y,net:eco2_slot0_09
spare_c07_aoi21,aoi21,A1,pin:u_history.out_data\[11\]$_SDFFE_PP0P_/QN
spare_c07_aoi21,aoi21,A2,pin:u_history.out_data\[12\]$_SDFFE_PP0P_/QN
spare_c07_aoi21,aoi21,B,tie
spare_c07_aoi21,aoi21,Y,net:eco2_slot0_10
spare_c07_aoi22,aoi22,A1,pin:u_history.out_data\[13\]$_SDFFE_PP0P_/QN
spare_c07_aoi22,aoi22,A2,pin:u_history.out_data\[13\]$_SDFFE_PP0P_/QN
spare_c07_aoi22,aoi22,B1,net:eco2_slot0_10
spare_c07_aoi22,aoi22,B2,net:eco2_slot0_10
spare_c07_aoi22,aoi22,Y,net:eco2_slot0_11
spare_c07_nand2,nand2,A,net:eco2_slot0_11
spare_c07_nand2,nand2,B,net:eco2_slot0_05
spare_c07_nand2,nand2,Y,net:eco2_slot0_12
spare_c07_oai21,oai21,A1,net:eco2_slot0_12
spare_c07_oai21,oai21,A2,net:eco2_slot0_09
spare_c07_oai21,oai21,B,pin:u_history.out_data\[0\]$_SDFFE_PP0P_/QN
spare_c07_oai21,oai21,Y,net:eco2_slot0_y
out_data\[0\],port,driver_input,net:eco2_slot0_y
spare_c16_oai22,oai22,A1,pin:u_history.out_data\[15\]$_SDFFE_PP0P_/QN
spare_c16_oai22,oai22,A2,pin:u_history.out_data\[15\]$_SDFFE_PP0P_/QN
spare_c16_oai22,oai22,B1,pin:u_history.out_data\[16\]$_SDFFE_PP0P_/QN
spare_c16_oai22,oai22,B2,pin:u_history.out_data\[16\]$_SDFFE_PP0P_/QN
spare_c16_oai22,oai22,Y,net:eco2_slot1_01
spare_c06_inv2,inv2,A,net:eco2_slot1_01
spare_c06_inv2,inv2,Y,net:eco2_slot1_02
spare_c16_aoi21,aoi21,A1,pin:u_history.out_data\[21\]$_SDFFE_PP0P_/QN
spare_c16_aoi21,aoi21,A2,pin:u_history.out_data\[22\]$_SDFFE_PP0P_/QN
spare_c16_aoi21,aoi21,B,tie
spare_c16_aoi21,aoi21,Y,net:eco2_slot1_03
spare_c16_nand2,nand2,A,pin:u_history.out_data\[23\]$_SDFFE_PP0P_/QN
spare_c16_nand2,nand2,B,pin:u_history.out_data\[24\]$_SDFFE_PP0P_/QN
spare_c16_nand2,nand2,Y,net:eco2_slot1_04
spare_c16_nor2,nor2,A,net:eco2_slot1_03
spare_c16_nor2,nor2,B,net:eco2_slot1_04
spare_c16_nor2,nor2,Y,net:eco2_slot1_05
spare_c06_aoi22,aoi22,A1,pin:u_history.out_data\[19\]$_SDFFE_PP0P_/QN
spare_c06_aoi22,aoi22,A2,pin:u_history.out_data\[20\]$_SDFFE_PP0P_/QN
spare_c06_aoi22,aoi22,B1,tie
spare_c06_aoi22,aoi22,B2,tie
spare_c06_aoi22,aoi22,Y,net:eco2_slot1_06
spare_c16_aoi22,aoi22,A1,pin:u_history.out_data\[17\]$_SDFFE_PP0P_/QN
spare_c16_aoi22,aoi22,A2,pin:u_history.out_data\[18\]$_SDFFE_PP0P_/QN
spare_c16_aoi22,aoi22,B1,tie
spare_c16_aoi22,aoi22,B2,tie
spare_c16_aoi22,aoi22,Y,net:eco2_slot1_07
spare_c06_aoi21,aoi21,A1,net:eco2_slot1_06
spare_c06_aoi21,aoi21,A2,net:eco2_slot1_06
spare_c06_aoi21,aoi21,B,net:eco2_slot1_07
spare_c06_aoi21,aoi21,Y,net:eco2_slot1_08
spare_c06_oai22,oai22,A1,net:eco2_slot1_02
spare_c06_oai22,oai22,A2,net:eco2_slot1_02
spare_c06_oai22,oai22,B1,net:eco2_slot1_08
spare_c06_oai22,oai22,B2,net:eco2_slot1_08
spare_c06_oai22,oai22,Y,net:eco2_slot1_09
spare_c16_oai21,oai21,A1,pin:u_history.out_data\[25\]$_SDFFE_PP0P_/QN
spare_c16_oai21,oai21,A2,pin:u_history.out_data\[25\]$_SDFFE_PP0P_/QN
spare_c16_oai21,oai21,B,pin:u_history.out_data\[26\]$_SDFFE_PP0P_/QN
spare_c16_oai21,oai21,Y,net:eco2_slot1_10
spare_c06_nor2,nor2,A,pin:u_history.out_data\[27\]$_SDFFE_PP0P_/QN
spare_c06_nor2,nor2,B,net:eco2_slot1_10
spare_c06_nor2,nor2,Y,net:eco2_slot1_11
spare_c06_nand2,nand2,A,net:eco2_slot1_11
spare_c06_nand2,nand2,B,net:eco2_slot1_05
spare_c06_nand2,nand2,Y,net:eco2_slot1_12
spare_c06_oai21,oai21,A1,net:eco2_slot1_12
spare_c06_oai21,oai21,A2,net:eco2_slot1_09
spare_c06_oai21,oai21,B,pin:u_history.out_data\[14\]$_SDFFE_PP0P_/QN
spare_c06_oai21,oai21,Y,net:eco2_slot1_y
out_data\[14\],port,driver_input,net:eco2_slot1_y
spare_c27_aoi21,aoi21,A1,pin:u_history.out_data\[29\]$_SDFFE_PP0P_/QN
spare_c27_aoi21,aoi21,A2,pin:u_history.out_data\[30\]$_SDFFE_PP0P_/QN
spare_c27_aoi21,aoi21,B,tie
spare_c27_aoi21,aoi21,Y,net:eco2_slot2_01
spare_c27_inv2,inv2,A,net:eco2_slot2_01
spare_c27_inv2,inv2,Y,net:eco2_slot2_02
spare_c27_aoi22,aoi22,A1,pin:u_history.out_data\[35\]$_SDFFE_PP0P_/QN
spare_c27_aoi22,aoi22,A2,pin:u_history.out_data\[36\]$_SDFFE_PP0P_/QN
spare_c27_aoi22,aoi22,B1,tie
spare_c27_aoi22,aoi22,B2,tie
spare_c27_aoi22,aoi22,Y,net:eco2_slot2_03
spare_c27_oai21,oai21,A1,pin:u_history.out_data\[37\]$_SDFFE_PP0P_/QN
spare_c27_oai21,oai21,A2,pin:u_history.out_data\[37\]$_SDFFE_PP0P_/QN
spare_c27_oai21,oai21,B,pin:u_history.out_data\[38\]$_SDFFE_PP0P_/QN
spare_c27_oai21,oai21,Y,net:eco2_slot2_04
spare_c27_nor2,nor2,A,net:eco2_slot2_03
spare_c27_nor2,nor2,B,net:eco2_slot2_04
spare_c27_nor2,nor2,Y,net:eco2_slot2_05
spare_c27_nand2,nand2,A,pin:u_history.out_data\[33\]$_SDFFE_PP0P_/QN
spare_c27_nand2,nand2,B,pin:u_history.out_data\[34\]$_SDFFE_PP0P_/QN
spare_c27_nand2,nand2,Y,net:eco2_slot2_06
spare_c15_oai22,oai22,A1,pin:u_history.out_data\[31\]$_SDFFE_PP0P_/QN
spare_c15_oai22,oai22,A2,pin:u_history.out_data\[31\]$_SDFFE_PP0P_/QN
spare_c15_oai22,oai22,B1,pin:u_history.out_data\[32\]$_SDFFE_PP0P_/QN
spare_c15_oai22,oai22,B2,pin:u_history.out_data\[32\]$_SDFFE_PP0P_/QN
spare_c15_oai22,oai22,Y,net:eco2_slot2_07
spare_c15_nor2,nor2,A,net:eco2_slot2_06
spare_c15_nor2,nor2,B,net:eco2_slot2_07
spare_c15_nor2,nor2,Y,net:eco2_slot2_08
spare_c15_aoi21,aoi21,A1,net:eco2_slot2_02
spare_c15_aoi21,aoi21,A2,net:eco2_slot2_08
spare_c15_aoi21,aoi21,B,tie
spare_c15_aoi21,aoi21,Y,net:eco2_slot2_09
spare_c27_oai22,oai22,A1,pin:u_history.out_data\[39\]$_SDFFE_PP0P_/QN
spare_c27_oai22,oai22,A2,pin:u_history.out_data\[39\]$_SDFFE_PP0P_/QN
spare_c27_oai22,oai22,B1,pin:u_history.out_data\[40\]$_SDFFE_PP0P_/QN
spare_c27_oai22,oai22,B2,pin:u_history.out_data\[40\]$_SDFFE_PP0P_/QN
spare_c27_oai22,oai22,Y,net:eco2_slot2_10
spare_c15_aoi22,aoi22,A1,pin:u_history.out_data\[41\]$_SDFFE_PP0P_/QN
spare_c15_aoi22,aoi22,A2,pin:u_history.out_data\[41\]$_SDFFE_PP0P_/QN
spare_c15_aoi22,aoi22,B1,net:eco2_slot2_10
spare_c15_aoi22,aoi22,B2,net:eco2_slot2_10
spare_c15_aoi22,aoi22,Y,net:eco2_slot2_11
spare_c15_nand2,nand2,A,net:eco2_slot2_11
spare_c15_nand2,nand2,B,net:eco2_slot2_05
spare_c15_nand2,nand2,Y,net:eco2_slot2_12
spare_c15_oai21,oai21,A1,net:eco2_slot2_12
spare_c15_oai21,oai21,A2,net:eco2_slot2_09
spare_c15_oai21,oai21,B,pin:u_history.out_data\[28\]$_SDFFE_PP0P_/QN
spare_c15_oai21,oai21,Y,net:eco2_slot2_y
out_data\[28\],port,driver_input,net:eco2_slot2_y_buffered
spare_c26_oai22,oai22,A1,pin:u_history.out_data\[43\]$_SDFFE_PP0P_/QN
spare_c26_oai22,oai22,A2,pin:u_history.out_data\[43\]$_SDFFE_PP0P_/QN
spare_c26_oai22,oai22,B1,pin:u_history.out_data\[44\]$_SDFFE_PP0P_/QN
spare_c26_oai22,oai22,B2,pin:u_history.out_data\[44\]$_SDFFE_PP0P_/QN
spare_c26_oai22,oai22,Y,net:eco2_slot3_01
spare_c26_inv2,inv2,A,net:eco2_slot3_01
spare_c26_inv2,inv2,Y,net:eco2_slot3_02
spare_c26_aoi22,aoi22,A1,pin:u_history.out_data\[49\]$_SDFFE_PP0P_/QN
spare_c26_aoi22,aoi22,A2,pin:u_history.out_data\[50\]$_SDFFE_PP0P_/QN
spare_c26_aoi22,aoi22,B1,tie
spare_c26_aoi22,aoi22,B2,tie
spare_c26_aoi22,aoi22,Y,net:eco2_slot3_03
spare_c26_oai21,oai21,A1,pin:u_history.out_data\[51\]$_SDFFE_PP0P_/QN
spare_c26_oai21,oai21,A2,pin:u_history.out_data\[51\]$_SDFFE_PP0P_/QN
spare_c26_oai21,oai21,B,pin:u_history.out_data\[52\]$_SDFFE_PP0P_/QN
spare_c26_oai21,oai21,Y,net:eco2_slot3_04
spare_c26_nor2,nor2,A,net:eco2_slot3_03
spare_c26_nor2,nor2,B,net:eco2_slot3_04
spare_c26_nor2,nor2,Y,net:eco2_slot3_05
spare_c26_nand2,nand2,A,pin:u_history.out_data\[47\]$_SDFFE_PP0P_/QN
spare_c26_nand2,nand2,B,pin:u_history.out_data\[48\]$_SDFFE_PP0P_/QN
spare_c26_nand2,nand2,Y,net:eco2_slot3_06
spare_c26_aoi21,aoi21,A1,pin:u_history.out_data\[45\]$_SDFFE_PP0P_/QN
spare_c26_aoi21,aoi21,A2,pin:u_history.out_data\[46\]$_SDFFE_PP0P_/QN
spare_c26_aoi21,aoi21,B,tie
spare_c26_aoi21,aoi21,Y,net:eco2_slot3_07
spare_c25_aoi22,aoi22,A1,net:eco2_slot3_06
spare_c25_aoi22,aoi22,A2,net:eco2_slot3_06
spare_c25_aoi22,aoi22,B1,net:eco2_slot3_07
spare_c25_aoi22,aoi22,B2,net:eco2_slot3_07
spare_c25_aoi22,aoi22,Y,net:eco2_slot3_08
spare_c25_aoi21,aoi21,A1,net:eco2_slot3_02
spare_c25_aoi21,aoi21,A2,net:eco2_slot3_08
spare_c25_aoi21,aoi21,B,tie
spare_c25_aoi21,aoi21,Y,net:eco2_slot3_09
spare_c25_oai22,oai22,A1,pin:u_history.out_data\[53\]$_SDFFE_PP0P_/QN
spare_c25_oai22,oai22,A2,pin:u_history.out_data\[53\]$_SDFFE_PP0P_/QN
spare_c25_oai22,oai22,B1,pin:u_history.out_data\[54\]$_SDFFE_PP0P_/QN
spare_c25_oai22,oai22,B2,pin:u_history.out_data\[54\]$_SDFFE_PP0P_/QN
spare_c25_oai22,oai22,Y,net:eco2_slot3_10
spare_c25_nor2,nor2,A,pin:u_history.out_data\[55\]$_SDFFE_PP0P_/QN
spare_c25_nor2,nor2,B,net:eco2_slot3_10
spare_c25_nor2,nor2,Y,net:eco2_slot3_11
spare_c25_nand2,nand2,A,net:eco2_slot3_11
spare_c25_nand2,nand2,B,net:eco2_slot3_05
spare_c25_nand2,nand2,Y,net:eco2_slot3_12
spare_c25_oai21,oai21,A1,net:eco2_slot3_12
spare_c25_oai21,oai21,A2,net:eco2_slot3_09
spare_c25_oai21,oai21,B,pin:u_history.out_data\[42\]$_SDFFE_PP0P_/QN
spare_c25_oai21,oai21,Y,net:eco2_slot3_y
out_data\[42\],port,driver_input,net:eco2_slot3_y
spare_c35_aoi21,aoi21,A1,pin:u_history.out_data\[57\]$_SDFFE_PP0P_/QN
spare_c35_aoi21,aoi21,A2,pin:u_history.out_data\[58\]$_SDFFE_PP0P_/QN
spare_c35_aoi21,aoi21,B,tie
spare_c35_aoi21,aoi21,Y,net:eco2_slot4_01
spare_c35_inv2,inv2,A,net:eco2_slot4_01
spare_c35_inv2,inv2,Y,net:eco2_slot4_02
spare_c36_aoi22,aoi22,A1,pin:u_history.out_data\[63\]$_SDFFE_PP0P_/QN
spare_c36_aoi22,aoi22,A2,pin:u_history.out_data\[64\]$_SDFFE_PP0P_/QN
spare_c36_aoi22,aoi22,B1,tie
spare_c36_aoi22,aoi22,B2,tie
spare_c36_aoi22,aoi22,Y,net:eco2_slot4_03
spare_c36_oai21,oai21,A1,pin:u_history.out_data\[65\]$_SDFFE_PP0P_/QN
spare_c36_oai21,oai21,A2,pin:u_history.out_data\[65\]$_SDFFE_PP0P_/QN
spare_c36_oai21,oai21,B,pin:u_history.out_data\[66\]$_SDFFE_PP0P_/QN
spare_c36_oai21,oai21,Y,net:eco2_slot4_04
spare_c36_nor2,nor2,A,net:eco2_slot4_03
spare_c36_nor2,nor2,B,net:eco2_slot4_04
spare_c36_nor2,nor2,Y,net:eco2_slot4_05
spare_c36_aoi21,aoi21,A1,pin:u_history.out_data\[61\]$_SDFFE_PP0P_/QN
spare_c36_aoi21,aoi21,A2,pin:u_history.out_data\[62\]$_SDFFE_PP0P_/QN
spare_c36_aoi21,aoi21,B,tie
spare_c36_aoi21,aoi21,Y,net:eco2_slot4_06
spare_c36_nand2,nand2,A,pin:u_history.out_data\[59\]$_SDFFE_PP0P_/QN
spare_c36_nand2,nand2,B,pin:u_history.out_data\[60\]$_SDFFE_PP0P_/QN
spare_c36_nand2,nand2,Y,net:eco2_slot4_07
spare_c35_aoi22,aoi22,A1,net:eco2_slot4_06
spare_c35_aoi22,aoi22,A2,net:eco2_slot4_06
spare_c35_aoi22,aoi22,B1,net:eco2_slot4_07
spare_c35_aoi22,aoi22,B2,net:eco2_slot4_07
spare_c35_aoi22,aoi22,Y,net:eco2_slot4_08
spare_c35_oai22,oai22,A1,net:eco2_slot4_02
spare_c35_oai22,oai22,A2,net:eco2_slot4_02
spare_c35_oai22,oai22,B1,net:eco2_slot4_08
spare_c35_oai22,oai22,B2,net:eco2_slot4_08
spare_c35_oai22,oai22,Y,net:eco2_slot4_09
spare_c35_nand2,nand2,A,pin:u_history.out_data\[67\]$_SDFFE_PP0P_/QN
spare_c35_nand2,nand2,B,pin:u_history.out_data\[68\]$_SDFFE_PP0P_/QN
spare_c35_nand2,nand2,Y,net:eco2_slot4_10
spare_c35_nor2,nor2,A,pin:u_history.out_data\[69\]$_SDFFE_PP0P_/QN
spare_c35_nor2,nor2,B,net:eco2_slot4_10
spare_c35_nor2,nor2,Y,net:eco2_slot4_11
spare_c35_oai21,oai21,A1,net:eco2_slot4_11
spare_c35_oai21,oai21,A2,net:eco2_slot4_11
spare_c35_oai21,oai21,B,net:eco2_slot4_05
spare_c35_oai21,oai21,Y,net:eco2_slot4_12
spare_c36_oai22,oai22,A1,net:eco2_slot4_12
spare_c36_oai22,oai22,A2,net:eco2_slot4_09
spare_c36_oai22,oai22,B1,pin:u_history.out_data\[56\]$_SDFFE_PP0P_/QN
spare_c36_oai22,oai22,B2,pin:u_history.out_data\[56\]$_SDFFE_PP0P_/QN
spare_c36_oai22,oai22,Y,net:eco2_slot4_y
out_data\[56\],port,driver_input,net:eco2_slot4_y
spare_c37_oai22,oai22,A1,pin:u_history.out_data\[71\]$_SDFFE_PP0P_/QN
spare_c37_oai22,oai22,A2,pin:u_history.out_data\[71\]$_SDFFE_PP0P_/QN
spare_c37_oai22,oai22,B1,pin:u_history.out_data\[72\]$_SDFFE_PP0P_/QN
spare_c37_oai22,oai22,B2,pin:u_history.out_data\[72\]$_SDFFE_PP0P_/QN
spare_c37_oai22,oai22,Y,net:eco2_slot5_01
spare_c37_inv2,inv2,A,net:eco2_slot5_01
spare_c37_inv2,inv2,Y,net:eco2_slot5_02
spare_c45_aoi21,aoi21,A1,pin:u_history.out_data\[77\]$_SDFFE_PP0P_/QN
spare_c45_aoi21,aoi21,A2,pin:u_history.out_data\[78\]$_SDFFE_PP0P_/QN
spare_c45_aoi21,aoi21,B,tie
spare_c45_aoi21,aoi21,Y,net:eco2_slot5_03
spare_c45_oai21,oai21,A1,pin:u_history.out_data\[79\]$_SDFFE_PP0P_/QN
spare_c45_oai21,oai21,A2,pin:u_history.out_data\[79\]$_SDFFE_PP0P_/QN
spare_c45_oai21,oai21,B,pin:u_history.out_data\[80\]$_SDFFE_PP0P_/QN
spare_c45_oai21,oai21,Y,net:eco2_slot5_04
spare_c45_nor2,nor2,A,net:eco2_slot5_03
spare_c45_nor2,nor2,B,net:eco2_slot5_04
spare_c45_nor2,nor2,Y,net:eco2_slot5_05
spare_c45_nand2,nand2,A,pin:u_history.out_data\[75\]$_SDFFE_PP0P_/QN
spare_c45_nand2,nand2,B,pin:u_history.out_data\[76\]$_SDFFE_PP0P_/QN
spare_c45_nand2,nand2,Y,net:eco2_slot5_06
spare_c37_aoi22,aoi22,A1,pin:u_history.out_data\[73\]$_SDFFE_PP0P_/QN
spare_c37_aoi22,aoi22,A2,pin:u_history.out_data\[74\]$_SDFFE_PP0P_/QN
spare_c37_aoi22,aoi22,B1,tie
spare_c37_aoi22,aoi22,B2,tie
spare_c37_aoi22,aoi22,Y,net:eco2_slot5_07
spare_c45_aoi22,aoi22,A1,net:eco2_slot5_06
spare_c45_aoi22,aoi22,A2,net:eco2_slot5_06
spare_c45_aoi22,aoi22,B1,net:eco2_slot5_07
spare_c45_aoi22,aoi22,B2,net:eco2_slot5_07
spare_c45_aoi22,aoi22,Y,net:eco2_slot5_08
spare_c45_oai22,oai22,A1,net:eco2_slot5_02
spare_c45_oai22,oai22,A2,net:eco2_slot5_02
spare_c45_oai22,oai22,B1,net:eco2_slot5_08
spare_c45_oai22,oai22,B2,net:eco2_slot5_08
spare_c45_oai22,oai22,Y,net:eco2_slot5_09
spare_c37_aoi21,aoi21,A1,pin:u_history.out_data\[81\]$_SDFFE_PP0P_/QN
spare_c37_aoi21,aoi21,A2,pin:u_history.out_data\[82\]$_SDFFE_PP0P_/QN
spare_c37_aoi21,aoi21,B,tie
spare_c37_aoi21,aoi21,Y,net:eco2_slot5_10
spare_c37_nor2,nor2,A,pin:u_history.out_data\[83\]$_SDFFE_PP0P_/QN
spare_c37_nor2,nor2,B,net:eco2_slot5_10
spare_c37_nor2,nor2,Y,net:eco2_slot5_11
spare_c37_nand2,nand2,A,net:eco2_slot5_11
spare_c37_nand2,nand2,B,net:eco2_slot5_05
spare_c37_nand2,nand2,Y,net:eco2_slot5_12
spare_c37_oai21,oai21,A1,net:eco2_slot5_12
spare_c37_oai21,oai21,A2,net:eco2_slot5_09_buffered
spare_c37_oai21,oai21,B,pin:u_history.out_data\[70\]$_SDFFE_PP0P_/QN
spare_c37_oai21,oai21,Y,net:eco2_slot5_y
out_data\[70\],port,driver_input,net:eco2_slot5_y
spare_c46_nand2,nand2,A,pin:u_history.out_data\[85\]$_SDFFE_PP0P_/QN
spare_c46_nand2,nand2,B,pin:u_history.out_data\[86\]$_SDFFE_PP0P_/QN
spare_c46_nand2,nand2,Y,net:eco2_slot6_01
spare_c46_inv2,inv2,A,net:eco2_slot6_01
spare_c46_inv2,inv2,Y,net:eco2_slot6_02
spare_c47_aoi21,aoi21,A1,pin:u_history.out_data\[91\]$_SDFFE_PP0P_/QN
spare_c47_aoi21,aoi21,A2,pin:u_history.out_data\[92\]$_SDFFE_PP0P_/QN
spare_c47_aoi21,aoi21,B,tie
spare_c47_aoi21,aoi21,Y,net:eco2_slot6_03
spare_c47_oai21,oai21,A1,pin:u_history.out_data\[93\]$_SDFFE_PP0P_/QN
spare_c47_oai21,oai21,A2,pin:u_history.out_data\[93\]$_SDFFE_PP0P_/QN
spare_c47_oai21,oai21,B,pin:u_history.out_data\[94\]$_SDFFE_PP0P_/QN
spare_c47_oai21,oai21,Y,net:eco2_slot6_04
spare_c47_nor2,nor2,A,net:eco2_slot6_03
spare_c47_nor2,nor2,B,net:eco2_slot6_04
spare_c47_nor2,nor2,Y,net:eco2_slot6_05
spare_c47_oai22,oai22,A1,pin:u_history.out_data\[89\]$_SDFFE_PP0P_/QN
spare_c47_oai22,oai22,A2,pin:u_history.out_data\[89\]$_SDFFE_PP0P_/QN
spare_c47_oai22,oai22,B1,pin:u_history.out_data\[90\]$_SDFFE_PP0P_/QN
spare_c47_oai22,oai22,B2,pin:u_history.out_data\[90\]$_SDFFE_PP0P_/QN
spare_c47_oai22,oai22,Y,net:eco2_slot6_06
spare_c47_aoi22,aoi22,A1,pin:u_history.out_data\[87\]$_SDFFE_PP0P_/QN
spare_c47_aoi22,aoi22,A2,pin:u_history.out_data\[88\]$_SDFFE_PP0P_/QN
spare_c47_aoi22,aoi22,B1,tie
spare_c47_aoi22,aoi22,B2,tie
spare_c47_aoi22,aoi22,Y,net:eco2_slot6_07
spare_c46_nor2,nor2,A,net:eco2_slot6_06
spare_c46_nor2,nor2,B,net:eco2_slot6_07
spare_c46_nor2,nor2,Y,net:eco2_slot6_08
spare_c46_oai22,oai22,A1,net:eco2_slot6_02
spare_c46_oai22,oai22,A2,net:eco2_slot6_02
spare_c46_oai22,oai22,B1,net:eco2_slot6_08
spare_c46_oai22,oai22,B2,net:eco2_slot6_08
spare_c46_oai22,oai22,Y,net:eco2_slot6_09
spare_c47_nand2,nand2,A,pin:u_history.out_data\[95\]$_SDFFE_PP0P_/QN
spare_c47_nand2,nand2,B,pin:u_history.out_data\[96\]$_SDFFE_PP0P_/QN
spare_c47_nand2,nand2,Y,net:eco2_slot6_10
spare_c46_aoi22,aoi22,A1,pin:u_history.out_data\[97\]$_SDFFE_PP0P_/QN
spare_c46_aoi22,aoi22,A2,pin:u_history.out_data\[97\]$_SDFFE_PP0P_/QN
spare_c46_aoi22,aoi22,B1,net:eco2_slot6_10
spare_c46_aoi22,aoi22,B2,net:eco2_slot6_10
spare_c46_aoi22,aoi22,Y,net:eco2_slot6_11
spare_c46_aoi21,aoi21,A1,net:eco2_slot6_11
spare_c46_aoi21,aoi21,A2,net:eco2_slot6_05
spare_c46_aoi21,aoi21,B,tie
spare_c46_aoi21,aoi21,Y,net:eco2_slot6_12
spare_c46_oai21,oai21,A1,net:eco2_slot6_12
spare_c46_oai21,oai21,A2,net:eco2_slot6_09
spare_c46_oai21,oai21,B,pin:u_history.out_data\[84\]$_SDFFE_PP0P_/QN
spare_c46_oai21,oai21,Y,net:eco2_slot6_y
out_data\[84\],port,driver_input,net:eco2_slot6_y
spare_c57_nand2,nand2,A,pin:u_history.out_data\[99\]$_SDFFE_PP0P_/QN
spare_c57_nand2,nand2,B,pin:u_history.out_data\[100\]$_SDFFE_PP0P_/QN
spare_c57_nand2,nand2,Y,net:eco2_slot7_01
spare_c57_inv2,inv2,A,net:eco2_slot7_01
spare_c57_inv2,inv2,Y,net:eco2_slot7_02
spare_c57_aoi22,aoi22,A1,pin:u_history.out_data\[105\]$_SDFFE_PP0P_/QN
spare_c57_aoi22,aoi22,A2,pin:u_history.out_data\[106\]$_SDFFE_PP0P_/QN
spare_c57_aoi22,aoi22,B1,tie
spare_c57_aoi22,aoi22,B2,tie
spare_c57_aoi22,aoi22,Y,net:eco2_slot7_03
spare_c57_oai21,oai21,A1,pin:u_history.out_data\[107\]$_SDFFE_PP0P_/QN
spare_c57_oai21,oai21,A2,pin:u_history.out_data\[107\]$_SDFFE_PP0P_/QN
spare_c57_oai21,oai21,B,pin:u_history.out_data\[108\]$_SDFFE_PP0P_/QN
spare_c57_oai21,oai21,Y,net:eco2_slot7_04
spare_c57_nor2,nor2,A,net:eco2_slot7_03
spare_c57_nor2,nor2,B,net:eco2_slot7_04
spare_c57_nor2,nor2,Y,net:eco2_slot7_05
spare_c56_nand2,nand2,A,pin:u_history.out_data\[103\]$_SDFFE_PP0P_/QN
spare_c56_nand2,nand2,B,pin:u_history.out_data\[104\]$_SDFFE_PP0P_/QN
spare_c56_nand2,nand2,Y,net:eco2_slot7_06
spare_c57_oai22,oai22,A1,pin:u_history.out_data\[101\]$_SDFFE_PP0P_/QN
spare_c57_oai22,oai22,A2,pin:u_history.out_data\[101\]$_SDFFE_PP0P_/QN
spare_c57_oai22,oai22,B1,pin:u_history.out_data\[102\]$_SDFFE_PP0P_/QN
spare_c57_oai22,oai22,B2,pin:u_history.out_data\[102\]$_SDFFE_PP0P_/QN
spare_c57_oai22,oai22,Y,net:eco2_slot7_07
spare_c56_nor2,nor2,A,net:eco2_slot7_06
spare_c56_nor2,nor2,B,net:eco2_slot7_07
spare_c56_nor2,nor2,Y,net:eco2_slot7_08
spare_c56_oai22,oai22,A1,net:eco2_slot7_02
spare_c56_oai22,oai22,A2,net:eco2_slot7_02
spare_c56_oai22,oai22,B1,net:eco2_slot7_08
spare_c56_oai22,oai22,B2,net:eco2_slot7_08
spare_c56_oai22,oai22,Y,net:eco2_slot7_09
spare_c57_aoi21,aoi21,A1,pin:u_history.out_data\[109\]$_SDFFE_PP0P_/QN
spare_c57_aoi21,aoi21,A2,pin:u_history.out_data\[110\]$_SDFFE_PP0P_/QN
spare_c57_aoi21,aoi21,B,tie
spare_c57_aoi21,aoi21,Y,net:eco2_slot7_10
spare_c56_aoi21,aoi21,A1,pin:u_history.out_data\[111\]$_SDFFE_PP0P_/QN
spare_c56_aoi21,aoi21,A2,pin:u_history.out_data\[111\]$_SDFFE_PP0P_/QN
spare_c56_aoi21,aoi21,B,net:eco2_slot7_10
spare_c56_aoi21,aoi21,Y,net:eco2_slot7_11
spare_c56_aoi22,aoi22,A1,net:eco2_slot7_11
spare_c56_aoi22,aoi22,A2,net:eco2_slot7_05
spare_c56_aoi22,aoi22,B1,tie
spare_c56_aoi22,aoi22,B2,tie
spare_c56_aoi22,aoi22,Y,net:eco2_slot7_12
spare_c56_oai21,oai21,A1,net:eco2_slot7_12
spare_c56_oai21,oai21,A2,net:eco2_slot7_09
spare_c56_oai21,oai21,B,pin:u_history.out_data\[98\]$_SDFFE_PP0P_/QN
spare_c56_oai21,oai21,Y,net:eco2_slot7_y
out_data\[98\],port,driver_input,net:eco2_slot7_y
spare_c15_buf4,buf4,A,net:eco2_slot2_y
spare_c15_buf4,buf4,Y,net:eco2_slot2_y_buffered
spare_c45_buf4,buf4,A,net:eco2_slot5_09
spare_c45_buf4,buf4,Y,net:eco2_slot5_09_buffered
