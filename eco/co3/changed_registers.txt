u_ring_node/ring_out_data[1]
u_select_l0/g_lane[0].read_hold[14]
u_select_l0/g_lane[0].read_hold[15]
u_select_l0/g_lane[0].read_hold[16]
u_select_l0/g_lane[0].read_hold[17]
u_select_l0/g_lane[0].read_hold[18]
u_select_l0/g_lane[0].read_hold[19]
u_select_l0/g_lane[0].read_hold[20]
u_select_l0/g_lane[0].read_hold[21]
u_select_l0/g_lane[0].read_hold[22]
u_select_l0/g_lane[0].read_hold[23]
u_select_l0/g_lane[0].read_hold[24]
u_select_l0/g_lane[0].read_hold[25]
u_select_l0/g_lane[0].read_hold[26]
u_select_l0/g_lane[0].read_hold[27]
u_select_l0/g_lane[1].read_hold[14]
u_select_l0/g_lane[1].read_hold[15]
u_select_l0/g_lane[1].read_hold[16]
u_select_l0/g_lane[1].read_hold[17]
u_select_l0/g_lane[1].read_hold[18]
u_select_l0/g_lane[1].read_hold[19]
u_select_l0/g_lane[1].read_hold[20]
u_select_l0/g_lane[1].read_hold[21]
u_select_l0/g_lane[1].read_hold[22]
u_select_l0/g_lane[1].read_hold[23]
u_select_l0/g_lane[1].read_hold[24]
u_select_l0/g_lane[1].read_hold[25]
u_select_l0/g_lane[1].read_hold[26]
u_select_l0/g_lane[1].read_hold[27]
u_select_l0/g_lane[2].read_hold[14]
u_select_l0/g_lane[2].read_hold[15]
u_select_l0/g_lane[2].read_hold[16]
u_select_l0/g_lane[2].read_hold[17]
u_select_l0/g_lane[2].read_hold[18]
u_select_l0/g_lane[2].read_hold[19]
u_select_l0/g_lane[2].read_hold[20]
u_select_l0/g_lane[2].read_hold[21]
u_select_l0/g_lane[2].read_hold[22]
u_select_l0/g_lane[2].read_hold[23]
u_select_l0/g_lane[2].read_hold[24]
u_select_l0/g_lane[2].read_hold[25]
u_select_l0/g_lane[2].read_hold[26]
u_select_l0/g_lane[2].read_hold[27]
u_select_l0/g_lane[3].read_hold[14]
u_select_l0/g_lane[3].read_hold[15]
u_select_l0/g_lane[3].read_hold[16]
u_select_l0/g_lane[3].read_hold[17]
u_select_l0/g_lane[3].read_hold[18]
u_select_l0/g_lane[3].read_hold[19]
u_select_l0/g_lane[3].read_hold[20]
u_select_l0/g_lane[3].read_hold[21]
u_select_l0/g_lane[3].read_hold[22]
u_select_l0/g_lane[3].read_hold[23]
u_select_l0/g_lane[3].read_hold[24]
u_select_l0/g_lane[3].read_hold[25]
u_select_l0/g_lane[3].read_hold[26]
u_select_l0/g_lane[3].read_hold[27]
u_select_l12/u_vote/stored_near_q[14]
u_select_l12/u_vote/stored_near_q[15]
u_select_l12/u_vote/stored_near_q[16]
u_select_l12/u_vote/stored_near_q[17]
u_select_l12/u_vote/stored_near_q[18]
u_select_l12/u_vote/stored_near_q[19]
u_select_l12/u_vote/stored_near_q[20]
u_select_l12/u_vote/stored_near_q[21]
u_select_l12/u_vote/stored_near_q[22]
u_select_l12/u_vote/stored_near_q[23]
u_select_l12/u_vote/stored_near_q[24]
u_select_l12/u_vote/stored_near_q[25]
u_select_l12/u_vote/stored_near_q[26]
u_select_l12/u_vote/stored_near_q[27]
