# Used spares of ECO 2, written by eco/eco2/logic.tcl
instance,cell,pin,net,bit,role
spare_08_aoi0,AOI22x1_ASAP7_75t_R,A1,net13292,11,old_data
spare_08_aoi0,AOI22x1_ASAP7_75t_R,A2,net13292,11,old_data
spare_08_aoi0,AOI22x1_ASAP7_75t_R,B1,net13092,11,kind
spare_08_aoi0,AOI22x1_ASAP7_75t_R,B2,_06987_,11,epoch
spare_08_aoi0,AOI22x1_ASAP7_75t_R,Y,eco2_term_n_11,11,term_n
spare_08_inv0,INVx2_ASAP7_75t_R,A,net384,8,epoch_n
spare_08_inv0,INVx2_ASAP7_75t_R,Y,eco2_epoch_0,8,epoch
spare_08_inv1,INVx2_ASAP7_75t_R,A,eco2_term_n_11,11,term_n
spare_08_inv1,INVx2_ASAP7_75t_R,Y,eco2_data_11,11,data
spare_08_nand0,NAND2x1_ASAP7_75t_R,A,net13092,8,kind
spare_08_nand0,NAND2x1_ASAP7_75t_R,B,eco2_epoch_0,8,epoch
spare_08_nand0,NAND2x1_ASAP7_75t_R,Y,eco2_term_n_8,8,term_n
spare_08_nand1,NAND2x1_ASAP7_75t_R,A,eco2_term_n_8,8,term_n
spare_08_nand1,NAND2x1_ASAP7_75t_R,B,net13290,8,old_data_n
spare_08_nand1,NAND2x1_ASAP7_75t_R,Y,eco2_data_8,8,data
spare_18_aoi0,AOI22x1_ASAP7_75t_R,A1,net13350,15,old_data
spare_18_aoi0,AOI22x1_ASAP7_75t_R,A2,net13350,15,old_data
spare_18_aoi0,AOI22x1_ASAP7_75t_R,B1,net13092,15,kind
spare_18_aoi0,AOI22x1_ASAP7_75t_R,B2,_07012_,15,epoch
spare_18_aoi0,AOI22x1_ASAP7_75t_R,Y,eco2_term_n_15,15,term_n
spare_18_inv0,INVx2_ASAP7_75t_R,A,net386,14,epoch_n
spare_18_inv0,INVx2_ASAP7_75t_R,Y,eco2_epoch_6,14,epoch
spare_18_inv1,INVx2_ASAP7_75t_R,A,eco2_term_n_15,15,term_n
spare_18_inv1,INVx2_ASAP7_75t_R,Y,eco2_data_15,15,data
spare_18_nand0,NAND2x1_ASAP7_75t_R,A,net13092,14,kind
spare_18_nand0,NAND2x1_ASAP7_75t_R,B,eco2_epoch_6,14,epoch
spare_18_nand0,NAND2x1_ASAP7_75t_R,Y,eco2_term_n_14,14,term_n
spare_18_nand1,NAND2x1_ASAP7_75t_R,A,eco2_term_n_14,14,term_n
spare_18_nand1,NAND2x1_ASAP7_75t_R,B,_07489_,14,old_data_n
spare_18_nand1,NAND2x1_ASAP7_75t_R,Y,eco2_data_14,14,data
spare_19_ao0,AO22x1_ASAP7_75t_R,A1,net13227,9,old_data
spare_19_ao0,AO22x1_ASAP7_75t_R,A2,net13227,9,old_data
spare_19_ao0,AO22x1_ASAP7_75t_R,B1,net13092,9,kind
spare_19_ao0,AO22x1_ASAP7_75t_R,B2,eco2_epoch_1,9,epoch
spare_19_ao0,AO22x1_ASAP7_75t_R,Y,eco2_data_9,9,data
spare_19_aoi0,AOI22x1_ASAP7_75t_R,A1,net13291,10,old_data
spare_19_aoi0,AOI22x1_ASAP7_75t_R,A2,net13291,10,old_data
spare_19_aoi0,AOI22x1_ASAP7_75t_R,B1,net13092,10,kind
spare_19_aoi0,AOI22x1_ASAP7_75t_R,B2,_06980_,10,epoch
spare_19_aoi0,AOI22x1_ASAP7_75t_R,Y,eco2_term_n_10,10,term_n
spare_19_inv0,INVx2_ASAP7_75t_R,A,net9226,9,epoch_n
spare_19_inv0,INVx2_ASAP7_75t_R,Y,eco2_epoch_1,9,epoch
spare_19_inv1,INVx2_ASAP7_75t_R,A,eco2_term_n_10,10,term_n
spare_19_inv1,INVx2_ASAP7_75t_R,Y,eco2_data_10,10,data
spare_19_nand0,NAND2x1_ASAP7_75t_R,A,net13092,13,kind
spare_19_nand0,NAND2x1_ASAP7_75t_R,B,_07001_,13,epoch
spare_19_nand0,NAND2x1_ASAP7_75t_R,Y,eco2_term_n_13,13,term_n
spare_19_nand1,NAND2x1_ASAP7_75t_R,A,eco2_term_n_13,13,term_n
spare_19_nand1,NAND2x1_ASAP7_75t_R,B,_07486_,13,old_data_n
spare_19_nand1,NAND2x1_ASAP7_75t_R,Y,eco2_data_13,13,data
spare_32_inv0,INVx2_ASAP7_75t_R,A,net9229,12,epoch_n
spare_32_inv0,INVx2_ASAP7_75t_R,Y,eco2_epoch_4,12,epoch
spare_32_nand0,NAND2x1_ASAP7_75t_R,A,net13092,12,kind
spare_32_nand0,NAND2x1_ASAP7_75t_R,B,eco2_epoch_4,12,epoch
spare_32_nand0,NAND2x1_ASAP7_75t_R,Y,eco2_term_n_12,12,term_n
spare_32_nand1,NAND2x1_ASAP7_75t_R,A,eco2_term_n_12,12,term_n
spare_32_nand1,NAND2x1_ASAP7_75t_R,B,_07483_,12,old_data_n
spare_32_nand1,NAND2x1_ASAP7_75t_R,Y,eco2_data_12,12,data
