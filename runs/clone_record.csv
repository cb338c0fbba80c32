# written by flow/clone.tcl (make clone) in run rel-25, the release run of 1.4 (build inputs of commit 73b8e76); slack at SS on placement-estimated wires with ideal clocks
kind,name,original,round,sinks_before,sinks_after,clones,slack_before_ps,slack_after_ps
register,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,1,331,24,13,40.0,15.3
clone,g_lane[0].u_chroma_pred/bank_select_clone1$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone2$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone3$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone4$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone5$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone6$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone7$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone8$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone9$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone10$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone11$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone12$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone13$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
register,g_lane[0].u_chroma_pred/product[3].one[0]$_DFF_P_,,1,37,19,1,204.4,171.5
clone,g_lane[0].u_chroma_pred/product[3].one[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[3].one[0]$_DFF_P_,,,18,,,
register,g_lane[0].u_chroma_pred/product[2].one[0]$_DFF_P_,,1,37,20,1,200.7,168.4
clone,g_lane[0].u_chroma_pred/product[2].one[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[2].one[0]$_DFF_P_,,,18,,,
register,g_lane[0].u_chroma_pred/product[1].one[0]$_DFF_P_,,1,36,18,1,174.1,192.7
clone,g_lane[0].u_chroma_pred/product[1].one[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[1].one[0]$_DFF_P_,,,18,,,
register,g_lane[0].u_chroma_pred/product[4].one[0]$_DFF_P_,,1,37,18,1,174.1,177.8
clone,g_lane[0].u_chroma_pred/product[4].one[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[4].one[0]$_DFF_P_,,,19,,,
register,g_lane[0].u_chroma_pred/phase[10]$_SDFF_PP0_,,1,66,22,2,297.0,320.0
clone,g_lane[0].u_chroma_pred/phase[10]_clone1$_SDFF_PP0_,g_lane[0].u_chroma_pred/phase[10]$_SDFF_PP0_,,,22,,,
clone,g_lane[0].u_chroma_pred/phase[10]_clone2$_SDFF_PP0_,g_lane[0].u_chroma_pred/phase[10]$_SDFF_PP0_,,,22,,,
register,g_lane[0].u_chroma_pred/product[4].neg[0]$_DFF_P_,,1,36,18,1,113.2,55.4
clone,g_lane[0].u_chroma_pred/product[4].neg[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[4].neg[0]$_DFF_P_,,,18,,,
register,g_lane[0].u_chroma_pred/product[7].one[0]$_DFF_P_,,1,37,18,1,214.5,200.7
clone,g_lane[0].u_chroma_pred/product[7].one[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[7].one[0]$_DFF_P_,,,19,,,
register,g_lane[0].u_chroma_pred/product[1].one[5]$_DFF_P_,,1,27,14,1,166.4,161.4
clone,g_lane[0].u_chroma_pred/product[1].one[5]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[1].one[5]$_DFF_P_,,,13,,,
register,g_lane[0].u_chroma_pred/product[4].one[5]$_DFF_P_,,1,26,13,1,158.6,211.8
clone,g_lane[0].u_chroma_pred/product[4].one[5]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[4].one[5]$_DFF_P_,,,13,,,
register,g_lane[0].u_chroma_pred/product[3].one[5]$_DFF_P_,,1,30,15,1,143.9,155.1
clone,g_lane[0].u_chroma_pred/product[3].one[5]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[3].one[5]$_DFF_P_,,,15,,,
register,g_lane[0].u_chroma_pred/product[1].neg[0]$_DFF_P_,,1,36,19,1,163.8,117.7
clone,g_lane[0].u_chroma_pred/product[1].neg[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[1].neg[0]$_DFF_P_,,,18,,,
register,g_lane[0].u_chroma_pred/product[2].neg[0]$_DFF_P_,,1,37,19,1,118.3,84.9
clone,g_lane[0].u_chroma_pred/product[2].neg[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[2].neg[0]$_DFF_P_,,,18,,,
register,g_lane[0].u_chroma_pred/product[3].neg[0]$_DFF_P_,,1,38,19,1,144.6,92.5
clone,g_lane[0].u_chroma_pred/product[3].neg[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[3].neg[0]$_DFF_P_,,,19,,,
register,g_lane[0].u_chroma_pred/product[7].neg[0]$_DFF_P_,,1,36,18,1,196.5,154.7
clone,g_lane[0].u_chroma_pred/product[7].neg[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[7].neg[0]$_DFF_P_,,,18,,,
register,g_lane[0].u_chroma_pred/product[7].one[5]$_DFF_P_,,1,29,17,1,155.9,17.8
clone,g_lane[0].u_chroma_pred/product[7].one[5]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[7].one[5]$_DFF_P_,,,14,,,
register,g_lane[0].u_chroma_pred/product[6].one[5]$_DFF_P_,,1,26,13,1,100.2,114.1
clone,g_lane[0].u_chroma_pred/product[6].one[5]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[6].one[5]$_DFF_P_,,,13,,,
register,g_lane[0].u_chroma_pred/s7_t4[1]$_DFF_P_,,1,30,17,1,211.4,270.9
clone,g_lane[0].u_chroma_pred/s7_t4[1]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/s7_t4[1]$_DFF_P_,,,15,,,
register,bl_cr_s5[3]$_DFF_P_,,1,47,24,1,299.6,279.0
clone,bl_cr_s5[3]_clone1$_DFF_P_,bl_cr_s5[3]$_DFF_P_,,,23,,,
register,bl_cb_s5[0]$_DFF_P_,,1,67,23,2,254.8,260.2
clone,bl_cb_s5[0]_clone1$_DFF_P_,bl_cb_s5[0]$_DFF_P_,,,23,,,
clone,bl_cb_s5[0]_clone2$_DFF_P_,bl_cb_s5[0]$_DFF_P_,,,22,,,
register,bl_cr_s5[2]$_DFF_P_,,1,47,23,1,346.4,272.9
clone,bl_cr_s5[2]_clone1$_DFF_P_,bl_cr_s5[2]$_DFF_P_,,,24,,,
register,bl_cb_s5[1]$_DFF_P_,,1,85,22,3,173.6,238.2
clone,bl_cb_s5[1]_clone1$_DFF_P_,bl_cb_s5[1]$_DFF_P_,,,22,,,
clone,bl_cb_s5[1]_clone2$_DFF_P_,bl_cb_s5[1]$_DFF_P_,,,21,,,
clone,bl_cb_s5[1]_clone3$_DFF_P_,bl_cb_s5[1]$_DFF_P_,,,21,,,
register,bl_cb_s5[2]$_DFF_P_,,1,35,18,1,215.7,240.6
clone,bl_cb_s5[2]_clone1$_DFF_P_,bl_cb_s5[2]$_DFF_P_,,,17,,,
register,bl_cb_s5[3]$_DFF_P_,,1,45,23,1,172.0,207.0
clone,bl_cb_s5[3]_clone1$_DFF_P_,bl_cb_s5[3]$_DFF_P_,,,22,,,
register,bl_cr_s5[1]$_DFF_P_,,1,47,23,1,387.6,338.7
clone,bl_cr_s5[1]_clone1$_DFF_P_,bl_cr_s5[1]$_DFF_P_,,,24,,,
register,bl_cr_s5[0]$_DFF_P_,,1,55,19,2,381.5,409.6
clone,bl_cr_s5[0]_clone1$_DFF_P_,bl_cr_s5[0]$_DFF_P_,,,18,,,
clone,bl_cr_s5[0]_clone2$_DFF_P_,bl_cr_s5[0]$_DFF_P_,,,18,,,
register,u_linebuf/s5_y_avg[0]$_DFF_P_,,1,71,24,2,272.8,284.6
clone,u_linebuf/s5_y_avg[0]_clone1$_DFF_P_,u_linebuf/s5_y_avg[0]$_DFF_P_,,,24,,,
clone,u_linebuf/s5_y_avg[0]_clone2$_DFF_P_,u_linebuf/s5_y_avg[0]$_DFF_P_,,,23,,,
register,u_linebuf/s5_y_avg[1]$_DFF_P_,,1,103,21,4,189.0,226.0
clone,u_linebuf/s5_y_avg[1]_clone1$_DFF_P_,u_linebuf/s5_y_avg[1]$_DFF_P_,,,21,,,
clone,u_linebuf/s5_y_avg[1]_clone2$_DFF_P_,u_linebuf/s5_y_avg[1]$_DFF_P_,,,21,,,
clone,u_linebuf/s5_y_avg[1]_clone3$_DFF_P_,u_linebuf/s5_y_avg[1]$_DFF_P_,,,20,,,
clone,u_linebuf/s5_y_avg[1]_clone4$_DFF_P_,u_linebuf/s5_y_avg[1]$_DFF_P_,,,20,,,
register,u_linebuf/s5_y_avg[9]$_DFF_P_,,1,57,19,2,208.5,296.3
clone,u_linebuf/s5_y_avg[9]_clone1$_DFF_P_,u_linebuf/s5_y_avg[9]$_DFF_P_,,,19,,,
clone,u_linebuf/s5_y_avg[9]_clone2$_DFF_P_,u_linebuf/s5_y_avg[9]$_DFF_P_,,,19,,,
register,bl_cb_s5[7]$_DFF_P_,,1,43,21,1,278.4,207.7
clone,bl_cb_s5[7]_clone1$_DFF_P_,bl_cb_s5[7]$_DFF_P_,,,22,,,
register,bl_cb_s5[8]$_DFF_P_,,1,33,17,1,255.1,268.2
clone,bl_cb_s5[8]_clone1$_DFF_P_,bl_cb_s5[8]$_DFF_P_,,,16,,,
register,bl_cb_s5[9]$_DFF_P_,,1,63,21,2,324.0,314.5
clone,bl_cb_s5[9]_clone1$_DFF_P_,bl_cb_s5[9]$_DFF_P_,,,21,,,
clone,bl_cb_s5[9]_clone2$_DFF_P_,bl_cb_s5[9]$_DFF_P_,,,21,,,
register,u_linebuf/s5_y_avg[5]$_DFF_P_,,1,25,13,1,174.5,213.1
clone,u_linebuf/s5_y_avg[5]_clone1$_DFF_P_,u_linebuf/s5_y_avg[5]$_DFF_P_,,,12,,,
register,bl_cr_s5[7]$_DFF_P_,,1,51,17,2,267.8,271.4
clone,bl_cr_s5[7]_clone1$_DFF_P_,bl_cr_s5[7]$_DFF_P_,,,17,,,
clone,bl_cr_s5[7]_clone2$_DFF_P_,bl_cr_s5[7]$_DFF_P_,,,17,,,
register,bl_cr_s5[8]$_DFF_P_,,1,47,24,1,347.1,306.8
clone,bl_cr_s5[8]_clone1$_DFF_P_,bl_cr_s5[8]$_DFF_P_,,,24,,,
register,bl_cr_s5[9]$_DFF_P_,,1,63,21,2,337.8,300.8
clone,bl_cr_s5[9]_clone1$_DFF_P_,bl_cr_s5[9]$_DFF_P_,,,21,,,
clone,bl_cr_s5[9]_clone2$_DFF_P_,bl_cr_s5[9]$_DFF_P_,,,21,,,
register,bl_cb_s5[6]$_DFF_P_,,1,33,17,1,226.8,247.9
clone,bl_cb_s5[6]_clone1$_DFF_P_,bl_cb_s5[6]$_DFF_P_,,,16,,,
register,bl_cb_s5[5]$_DFF_P_,,1,43,22,1,214.8,245.8
clone,bl_cb_s5[5]_clone1$_DFF_P_,bl_cb_s5[5]$_DFF_P_,,,21,,,
register,bl_cb_s5[4]$_DFF_P_,,1,33,17,1,219.9,233.1
clone,bl_cb_s5[4]_clone1$_DFF_P_,bl_cb_s5[4]$_DFF_P_,,,16,,,
register,bl_cr_s5[6]$_DFF_P_,,1,47,16,2,285.6,352.3
clone,bl_cr_s5[6]_clone1$_DFF_P_,bl_cr_s5[6]$_DFF_P_,,,17,,,
clone,bl_cr_s5[6]_clone2$_DFF_P_,bl_cr_s5[6]$_DFF_P_,,,16,,,
register,bl_cr_s5[5]$_DFF_P_,,1,47,24,1,318.8,328.6
clone,bl_cr_s5[5]_clone1$_DFF_P_,bl_cr_s5[5]$_DFF_P_,,,23,,,
register,bl_cr_s5[4]$_DFF_P_,,1,49,16,2,366.4,358.8
clone,bl_cr_s5[4]_clone1$_DFF_P_,bl_cr_s5[4]$_DFF_P_,,,17,,,
clone,bl_cr_s5[4]_clone2$_DFF_P_,bl_cr_s5[4]$_DFF_P_,,,16,,,
register,g_lane[0].u_chroma_pred/out_phase$_SDFF_PP0_,,1,89,23,3,70.9,27.7
clone,g_lane[0].u_chroma_pred/out_phase_clone1$_SDFF_PP0_,g_lane[0].u_chroma_pred/out_phase$_SDFF_PP0_,,,22,,,
clone,g_lane[0].u_chroma_pred/out_phase_clone2$_SDFF_PP0_,g_lane[0].u_chroma_pred/out_phase$_SDFF_PP0_,,,22,,,
clone,g_lane[0].u_chroma_pred/out_phase_clone3$_SDFF_PP0_,g_lane[0].u_chroma_pred/out_phase$_SDFF_PP0_,,,22,,,
register,g_lane[0].u_luma_pred/s8_piece[5]$_DFF_P_,,1,25,13,1,263.4,275.7
clone,g_lane[0].u_luma_pred/s8_piece[5]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[5]$_DFF_P_,,,12,,,
register,g_lane[0].u_luma_pred/s8_piece[4]$_DFF_P_,,1,25,13,1,252.1,278.4
clone,g_lane[0].u_luma_pred/s8_piece[4]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[4]$_DFF_P_,,,13,,,
register,g_lane[0].u_luma_pred/s8_piece[6]$_DFF_P_,,1,25,14,1,234.4,319.5
clone,g_lane[0].u_luma_pred/s8_piece[6]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[6]$_DFF_P_,,,12,,,
register,g_lane[0].u_luma_pred/s8_piece[7]$_DFF_P_,,1,25,13,1,313.5,329.7
clone,g_lane[0].u_luma_pred/s8_piece[7]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[7]$_DFF_P_,,,12,,,
register,g_lane[0].u_luma_pred/s8_piece[2]$_DFF_P_,,1,25,14,1,251.9,295.8
clone,g_lane[0].u_luma_pred/s8_piece[2]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[2]$_DFF_P_,,,12,,,
register,g_lane[0].u_luma_pred/s8_piece[0]$_DFF_P_,,1,25,14,1,248.1,224.6
clone,g_lane[0].u_luma_pred/s8_piece[0]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[0]$_DFF_P_,,,12,,,
register,g_lane[0].u_luma_pred/s8_piece[3]$_DFF_P_,,1,25,13,1,232.4,333.7
clone,g_lane[0].u_luma_pred/s8_piece[3]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[3]$_DFF_P_,,,12,,,
register,g_lane[0].u_luma_pred/s8_piece[1]$_DFF_P_,,1,25,13,1,284.0,325.5
clone,g_lane[0].u_luma_pred/s8_piece[1]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[1]$_DFF_P_,,,12,,,
register,g_lane[0].u_luma_pred/s7_piece[4]$_DFF_P_,,1,34,19,1,167.3,100.4
clone,g_lane[0].u_luma_pred/s7_piece[4]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[4]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[2]$_DFF_P_,,1,34,18,1,138.4,131.3
clone,g_lane[0].u_luma_pred/s7_piece[2]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[2]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[0]$_DFF_P_,,1,34,19,1,158.2,105.3
clone,g_lane[0].u_luma_pred/s7_piece[0]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[0]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[5]$_DFF_P_,,1,34,19,1,140.8,105.0
clone,g_lane[0].u_luma_pred/s7_piece[5]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[5]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[3]$_DFF_P_,,1,34,18,1,142.5,138.8
clone,g_lane[0].u_luma_pred/s7_piece[3]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[3]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[1]$_DFF_P_,,1,34,19,1,125.2,103.5
clone,g_lane[0].u_luma_pred/s7_piece[1]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[1]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[6]$_DFF_P_,,1,34,18,1,132.9,132.4
clone,g_lane[0].u_luma_pred/s7_piece[6]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[6]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[7]$_DFF_P_,,1,34,18,1,132.7,137.6
clone,g_lane[0].u_luma_pred/s7_piece[7]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[7]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/multiplier[9]$_DFF_P_,,1,32,16,1,250.9,246.6
clone,g_lane[0].u_luma_pred/multiplier[9]_clone1$_DFF_P_,g_lane[0].u_luma_pred/multiplier[9]$_DFF_P_,,,16,,,
register,g_lane[0].u_luma_pred/multiplier[1]$_DFF_P_,,1,42,21,1,248.3,293.6
clone,g_lane[0].u_luma_pred/multiplier[1]_clone1$_DFF_P_,g_lane[0].u_luma_pred/multiplier[1]$_DFF_P_,,,21,,,
register,g_lane[0].u_luma_pred/multiplier[0]$_DFF_P_,,1,35,18,1,282.9,346.3
clone,g_lane[0].u_luma_pred/multiplier[0]_clone1$_DFF_P_,g_lane[0].u_luma_pred/multiplier[0]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/multiplier[11]$_DFF_P_,,1,37,20,1,238.5,223.2
clone,g_lane[0].u_luma_pred/multiplier[11]_clone1$_DFF_P_,g_lane[0].u_luma_pred/multiplier[11]$_DFF_P_,,,18,,,
register,g_lane[0].u_luma_pred/multiplier[10]$_DFF_P_,,1,39,20,1,335.0,328.6
clone,g_lane[0].u_luma_pred/multiplier[10]_clone1$_DFF_P_,g_lane[0].u_luma_pred/multiplier[10]$_DFF_P_,,,19,,,
register,g_lane[0].u_luma_pred/multiplier[19]$_DFF_P_,,1,28,14,1,332.2,330.9
clone,g_lane[0].u_luma_pred/multiplier[19]_clone1$_DFF_P_,g_lane[0].u_luma_pred/multiplier[19]$_DFF_P_,,,14,,,
register,g_lane[0].u_luma_pred/s5_x[1]$_DFF_P_,,1,37,19,1,261.6,300.8
clone,g_lane[0].u_luma_pred/s5_x[1]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s5_x[1]$_DFF_P_,,,18,,,
register,g_lane[0].u_luma_pred/s5_x[0]$_DFF_P_,,1,32,16,1,330.3,303.4
clone,g_lane[0].u_luma_pred/s5_x[0]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s5_x[0]$_DFF_P_,,,16,,,
register,g_lane[0].u_luma_pred/s5_x[9]$_DFF_P_,,1,31,16,1,315.1,290.7
clone,g_lane[0].u_luma_pred/s5_x[9]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s5_x[9]$_DFF_P_,,,15,,,
register,g_lane[0].u_luma_pred/s5_x[3]$_DFF_P_,,1,25,13,1,303.3,310.2
clone,g_lane[0].u_luma_pred/s5_x[3]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s5_x[3]$_DFF_P_,,,12,,,
register,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,1,331,24,13,13.5,12.9
clone,g_lane[1].u_chroma_pred/bank_select_clone1$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone2$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone3$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone4$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone5$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone6$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone7$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone8$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone9$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone10$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone11$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone12$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone13$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
register,g_lane[1].u_chroma_pred/product[3].one[0]$_DFF_P_,,1,37,19,1,191.4,196.2
clone,g_lane[1].u_chroma_pred/product[3].one[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[3].one[0]$_DFF_P_,,,18,,,
register,g_lane[1].u_chroma_pred/product[2].one[0]$_DFF_P_,,1,37,19,1,150.0,157.4
clone,g_lane[1].u_chroma_pred/product[2].one[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[2].one[0]$_DFF_P_,,,18,,,
register,g_lane[1].u_chroma_pred/product[1].one[0]$_DFF_P_,,1,36,18,1,211.6,210.3
clone,g_lane[1].u_chroma_pred/product[1].one[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[1].one[0]$_DFF_P_,,,18,,,
register,g_lane[1].u_chroma_pred/product[4].one[0]$_DFF_P_,,1,37,19,1,170.4,196.3
clone,g_lane[1].u_chroma_pred/product[4].one[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[4].one[0]$_DFF_P_,,,18,,,
register,g_lane[1].u_chroma_pred/phase[10]$_SDFF_PP0_,,1,66,22,2,349.5,292.3
clone,g_lane[1].u_chroma_pred/phase[10]_clone1$_SDFF_PP0_,g_lane[1].u_chroma_pred/phase[10]$_SDFF_PP0_,,,22,,,
clone,g_lane[1].u_chroma_pred/phase[10]_clone2$_SDFF_PP0_,g_lane[1].u_chroma_pred/phase[10]$_SDFF_PP0_,,,22,,,
register,g_lane[1].u_chroma_pred/product[4].neg[0]$_DFF_P_,,1,36,19,1,134.8,94.8
clone,g_lane[1].u_chroma_pred/product[4].neg[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[4].neg[0]$_DFF_P_,,,18,,,
register,g_lane[1].u_chroma_pred/product[7].one[0]$_DFF_P_,,1,37,18,1,151.6,224.5
clone,g_lane[1].u_chroma_pred/product[7].one[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[7].one[0]$_DFF_P_,,,19,,,
register,g_lane[1].u_chroma_pred/product[1].one[5]$_DFF_P_,,1,27,14,1,157.3,182.8
clone,g_lane[1].u_chroma_pred/product[1].one[5]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[1].one[5]$_DFF_P_,,,13,,,
register,g_lane[1].u_chroma_pred/product[4].one[5]$_DFF_P_,,1,26,14,1,183.7,138.1
clone,g_lane[1].u_chroma_pred/product[4].one[5]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[4].one[5]$_DFF_P_,,,13,,,
register,g_lane[1].u_chroma_pred/product[3].one[5]$_DFF_P_,,1,30,15,1,123.5,103.7
clone,g_lane[1].u_chroma_pred/product[3].one[5]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[3].one[5]$_DFF_P_,,,15,,,
register,g_lane[1].u_chroma_pred/product[1].neg[0]$_DFF_P_,,1,36,18,1,171.8,125.3
clone,g_lane[1].u_chroma_pred/product[1].neg[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[1].neg[0]$_DFF_P_,,,18,,,
register,g_lane[1].u_chroma_pred/product[2].neg[0]$_DFF_P_,,1,37,19,1,146.8,113.8
clone,g_lane[1].u_chroma_pred/product[2].neg[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[2].neg[0]$_DFF_P_,,,19,,,
register,g_lane[1].u_chroma_pred/product[3].neg[0]$_DFF_P_,,1,38,19,1,160.9,127.7
clone,g_lane[1].u_chroma_pred/product[3].neg[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[3].neg[0]$_DFF_P_,,,19,,,
register,g_lane[1].u_chroma_pred/product[7].neg[0]$_DFF_P_,,1,36,18,1,129.6,86.2
clone,g_lane[1].u_chroma_pred/product[7].neg[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[7].neg[0]$_DFF_P_,,,18,,,
register,g_lane[1].u_chroma_pred/product[7].one[5]$_DFF_P_,,1,29,15,1,126.0,157.4
clone,g_lane[1].u_chroma_pred/product[7].one[5]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[7].one[5]$_DFF_P_,,,15,,,
register,g_lane[1].u_chroma_pred/product[6].one[5]$_DFF_P_,,1,26,13,1,137.2,141.9
clone,g_lane[1].u_chroma_pred/product[6].one[5]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[6].one[5]$_DFF_P_,,,13,,,
register,g_lane[1].u_chroma_pred/s7_t4[1]$_DFF_P_,,1,30,15,1,250.4,264.0
clone,g_lane[1].u_chroma_pred/s7_t4[1]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/s7_t4[1]$_DFF_P_,,,15,,,
register,g_lane[1].u_chroma_pred/out_phase$_SDFF_PP0_,,1,89,23,3,64.2,33.9
clone,g_lane[1].u_chroma_pred/out_phase_clone1$_SDFF_PP0_,g_lane[1].u_chroma_pred/out_phase$_SDFF_PP0_,,,22,,,
clone,g_lane[1].u_chroma_pred/out_phase_clone2$_SDFF_PP0_,g_lane[1].u_chroma_pred/out_phase$_SDFF_PP0_,,,22,,,
clone,g_lane[1].u_chroma_pred/out_phase_clone3$_SDFF_PP0_,g_lane[1].u_chroma_pred/out_phase$_SDFF_PP0_,,,22,,,
register,g_lane[1].u_luma_pred/s8_piece[5]$_DFF_P_,,1,25,14,1,281.1,287.0
clone,g_lane[1].u_luma_pred/s8_piece[5]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[5]$_DFF_P_,,,12,,,
register,g_lane[1].u_luma_pred/s8_piece[4]$_DFF_P_,,1,25,13,1,272.5,329.8
clone,g_lane[1].u_luma_pred/s8_piece[4]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[4]$_DFF_P_,,,12,,,
register,g_lane[1].u_luma_pred/s8_piece[6]$_DFF_P_,,1,25,13,1,292.9,393.8
clone,g_lane[1].u_luma_pred/s8_piece[6]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[6]$_DFF_P_,,,12,,,
register,g_lane[1].u_luma_pred/s8_piece[7]$_DFF_P_,,1,25,13,1,340.8,361.1
clone,g_lane[1].u_luma_pred/s8_piece[7]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[7]$_DFF_P_,,,13,,,
register,g_lane[1].u_luma_pred/s8_piece[2]$_DFF_P_,,1,25,14,1,256.4,347.8
clone,g_lane[1].u_luma_pred/s8_piece[2]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[2]$_DFF_P_,,,12,,,
register,g_lane[1].u_luma_pred/s8_piece[0]$_DFF_P_,,1,25,13,1,307.1,327.7
clone,g_lane[1].u_luma_pred/s8_piece[0]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[0]$_DFF_P_,,,13,,,
register,g_lane[1].u_luma_pred/s8_piece[3]$_DFF_P_,,1,25,13,1,283.5,399.2
clone,g_lane[1].u_luma_pred/s8_piece[3]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[3]$_DFF_P_,,,12,,,
register,g_lane[1].u_luma_pred/s8_piece[1]$_DFF_P_,,1,25,13,1,347.4,388.0
clone,g_lane[1].u_luma_pred/s8_piece[1]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[1]$_DFF_P_,,,12,,,
register,g_lane[1].u_luma_pred/s7_piece[4]$_DFF_P_,,1,34,19,1,153.6,73.7
clone,g_lane[1].u_luma_pred/s7_piece[4]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[4]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/s7_piece[2]$_DFF_P_,,1,34,19,1,161.2,68.9
clone,g_lane[1].u_luma_pred/s7_piece[2]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[2]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/s7_piece[0]$_DFF_P_,,1,34,18,1,146.1,155.1
clone,g_lane[1].u_luma_pred/s7_piece[0]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[0]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/s7_piece[5]$_DFF_P_,,1,34,18,1,154.5,153.6
clone,g_lane[1].u_luma_pred/s7_piece[5]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[5]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/s7_piece[3]$_DFF_P_,,1,34,18,1,128.1,155.8
clone,g_lane[1].u_luma_pred/s7_piece[3]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[3]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/s7_piece[1]$_DFF_P_,,1,34,18,1,164.9,170.1
clone,g_lane[1].u_luma_pred/s7_piece[1]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[1]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/s7_piece[6]$_DFF_P_,,1,34,18,1,156.6,144.7
clone,g_lane[1].u_luma_pred/s7_piece[6]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[6]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/s7_piece[7]$_DFF_P_,,1,34,18,1,149.6,147.6
clone,g_lane[1].u_luma_pred/s7_piece[7]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[7]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/multiplier[9]$_DFF_P_,,1,32,16,1,322.5,263.4
clone,g_lane[1].u_luma_pred/multiplier[9]_clone1$_DFF_P_,g_lane[1].u_luma_pred/multiplier[9]$_DFF_P_,,,16,,,
register,g_lane[1].u_luma_pred/multiplier[1]$_DFF_P_,,1,42,21,1,264.3,251.7
clone,g_lane[1].u_luma_pred/multiplier[1]_clone1$_DFF_P_,g_lane[1].u_luma_pred/multiplier[1]$_DFF_P_,,,21,,,
register,g_lane[1].u_luma_pred/multiplier[0]$_DFF_P_,,1,35,19,1,356.6,351.7
clone,g_lane[1].u_luma_pred/multiplier[0]_clone1$_DFF_P_,g_lane[1].u_luma_pred/multiplier[0]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/multiplier[11]$_DFF_P_,,1,37,19,1,256.0,232.4
clone,g_lane[1].u_luma_pred/multiplier[11]_clone1$_DFF_P_,g_lane[1].u_luma_pred/multiplier[11]$_DFF_P_,,,19,,,
register,g_lane[1].u_luma_pred/multiplier[10]$_DFF_P_,,1,39,20,1,336.6,330.6
clone,g_lane[1].u_luma_pred/multiplier[10]_clone1$_DFF_P_,g_lane[1].u_luma_pred/multiplier[10]$_DFF_P_,,,19,,,
register,g_lane[1].u_luma_pred/multiplier[19]$_DFF_P_,,1,28,14,1,299.5,312.3
clone,g_lane[1].u_luma_pred/multiplier[19]_clone1$_DFF_P_,g_lane[1].u_luma_pred/multiplier[19]$_DFF_P_,,,14,,,
register,g_lane[1].u_luma_pred/s5_x[1]$_DFF_P_,,1,37,19,1,289.8,238.2
clone,g_lane[1].u_luma_pred/s5_x[1]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s5_x[1]$_DFF_P_,,,18,,,
register,g_lane[1].u_luma_pred/s5_x[0]$_DFF_P_,,1,32,17,1,337.2,355.8
clone,g_lane[1].u_luma_pred/s5_x[0]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s5_x[0]$_DFF_P_,,,16,,,
register,g_lane[1].u_luma_pred/s5_x[9]$_DFF_P_,,1,31,16,1,233.9,288.5
clone,g_lane[1].u_luma_pred/s5_x[9]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s5_x[9]$_DFF_P_,,,15,,,
register,g_lane[1].u_luma_pred/s5_x[3]$_DFF_P_,,1,25,13,1,317.3,319.7
clone,g_lane[1].u_luma_pred/s5_x[3]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s5_x[3]$_DFF_P_,,,12,,,
