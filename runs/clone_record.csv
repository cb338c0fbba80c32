# written by flow/clone.tcl (make clone) in run route-3, commit aac6ec0; slack at SS on placement-estimated wires with ideal clocks
kind,name,original,round,sinks_before,sinks_after,clones,slack_before_ps,slack_after_ps
register,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,1,281,24,11,32.3,13.8
clone,g_lane[0].u_chroma_pred/bank_select_clone1$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone2$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone3$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone4$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone5$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone6$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone7$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone8$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone9$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone10$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[0].u_chroma_pred/bank_select_clone11$_SDFF_PP0_,g_lane[0].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
register,g_lane[0].u_chroma_pred/product[3].one[0]$_DFF_P_,,1,43,22,1,183.0,126.3
clone,g_lane[0].u_chroma_pred/product[3].one[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[3].one[0]$_DFF_P_,,,21,,,
register,g_lane[0].u_chroma_pred/product[2].one[0]$_DFF_P_,,1,40,20,1,156.6,160.9
clone,g_lane[0].u_chroma_pred/product[2].one[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[2].one[0]$_DFF_P_,,,20,,,
register,g_lane[0].u_chroma_pred/product[1].one[0]$_DFF_P_,,1,42,21,1,125.2,129.7
clone,g_lane[0].u_chroma_pred/product[1].one[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[1].one[0]$_DFF_P_,,,21,,,
register,g_lane[0].u_chroma_pred/product[4].one[0]$_DFF_P_,,1,45,23,1,166.3,111.1
clone,g_lane[0].u_chroma_pred/product[4].one[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[4].one[0]$_DFF_P_,,,22,,,
register,g_lane[0].u_chroma_pred/phase[10]$_SDFF_PP0_,,1,50,17,2,166.3,280.4
clone,g_lane[0].u_chroma_pred/phase[10]_clone1$_SDFF_PP0_,g_lane[0].u_chroma_pred/phase[10]$_SDFF_PP0_,,,17,,,
clone,g_lane[0].u_chroma_pred/phase[10]_clone2$_SDFF_PP0_,g_lane[0].u_chroma_pred/phase[10]$_SDFF_PP0_,,,16,,,
register,g_lane[0].u_chroma_pred/product[4].neg[0]$_DFF_P_,,1,36,18,1,92.5,65.7
clone,g_lane[0].u_chroma_pred/product[4].neg[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[4].neg[0]$_DFF_P_,,,18,,,
register,g_lane[0].u_chroma_pred/product[7].one[0]$_DFF_P_,,1,45,23,1,183.0,141.9
clone,g_lane[0].u_chroma_pred/product[7].one[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[7].one[0]$_DFF_P_,,,22,,,
register,g_lane[0].u_chroma_pred/product[1].one[5]$_DFF_P_,,1,27,15,1,128.2,137.2
clone,g_lane[0].u_chroma_pred/product[1].one[5]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[1].one[5]$_DFF_P_,,,13,,,
register,g_lane[0].u_chroma_pred/product[4].one[5]$_DFF_P_,,1,34,17,1,182.9,144.6
clone,g_lane[0].u_chroma_pred/product[4].one[5]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[4].one[5]$_DFF_P_,,,17,,,
register,g_lane[0].u_chroma_pred/product[1].neg[0]$_DFF_P_,,1,32,16,1,125.8,85.6
clone,g_lane[0].u_chroma_pred/product[1].neg[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[1].neg[0]$_DFF_P_,,,16,,,
register,g_lane[0].u_chroma_pred/product[2].neg[0]$_DFF_P_,,1,33,17,1,75.1,49.8
clone,g_lane[0].u_chroma_pred/product[2].neg[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[2].neg[0]$_DFF_P_,,,17,,,
register,g_lane[0].u_chroma_pred/product[3].neg[0]$_DFF_P_,,1,33,17,1,99.1,58.8
clone,g_lane[0].u_chroma_pred/product[3].neg[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[3].neg[0]$_DFF_P_,,,16,,,
register,g_lane[0].u_chroma_pred/product[7].neg[0]$_DFF_P_,,1,37,19,1,100.7,119.7
clone,g_lane[0].u_chroma_pred/product[7].neg[0]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[7].neg[0]$_DFF_P_,,,18,,,
register,g_lane[0].u_chroma_pred/product[6].one[5]$_DFF_P_,,1,27,13,1,137.0,89.5
clone,g_lane[0].u_chroma_pred/product[6].one[5]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/product[6].one[5]$_DFF_P_,,,14,,,
register,g_lane[0].u_chroma_pred/s7_t4[1]$_DFF_P_,,1,30,15,1,216.2,188.6
clone,g_lane[0].u_chroma_pred/s7_t4[1]_clone1$_DFF_P_,g_lane[0].u_chroma_pred/s7_t4[1]$_DFF_P_,,,15,,,
register,bl_cr_s5[3]$_DFF_P_,,1,49,16,2,230.3,291.6
clone,bl_cr_s5[3]_clone1$_DFF_P_,bl_cr_s5[3]$_DFF_P_,,,17,,,
clone,bl_cr_s5[3]_clone2$_DFF_P_,bl_cr_s5[3]$_DFF_P_,,,16,,,
register,bl_cb_s5[0]$_DFF_P_,,1,69,23,2,203.1,215.2
clone,bl_cb_s5[0]_clone1$_DFF_P_,bl_cb_s5[0]$_DFF_P_,,,23,,,
clone,bl_cb_s5[0]_clone2$_DFF_P_,bl_cb_s5[0]$_DFF_P_,,,23,,,
register,bl_cb_s5[1]$_DFF_P_,,1,81,22,3,127.8,78.0
clone,bl_cb_s5[1]_clone1$_DFF_P_,bl_cb_s5[1]$_DFF_P_,,,21,,,
clone,bl_cb_s5[1]_clone2$_DFF_P_,bl_cb_s5[1]$_DFF_P_,,,20,,,
clone,bl_cb_s5[1]_clone3$_DFF_P_,bl_cb_s5[1]$_DFF_P_,,,20,,,
register,bl_cr_s5[2]$_DFF_P_,,1,49,16,2,260.6,242.2
clone,bl_cr_s5[2]_clone1$_DFF_P_,bl_cr_s5[2]$_DFF_P_,,,17,,,
clone,bl_cr_s5[2]_clone2$_DFF_P_,bl_cr_s5[2]$_DFF_P_,,,16,,,
register,bl_cb_s5[2]$_DFF_P_,,1,35,18,1,177.4,162.7
clone,bl_cb_s5[2]_clone1$_DFF_P_,bl_cb_s5[2]$_DFF_P_,,,17,,,
register,bl_cb_s5[3]$_DFF_P_,,1,41,20,1,128.0,137.8
clone,bl_cb_s5[3]_clone1$_DFF_P_,bl_cb_s5[3]$_DFF_P_,,,21,,,
register,bl_cr_s5[1]$_DFF_P_,,1,49,17,2,269.4,254.4
clone,bl_cr_s5[1]_clone1$_DFF_P_,bl_cr_s5[1]$_DFF_P_,,,17,,,
clone,bl_cr_s5[1]_clone2$_DFF_P_,bl_cr_s5[1]$_DFF_P_,,,17,,,
register,bl_cr_s5[0]$_DFF_P_,,1,59,20,2,313.1,323.1
clone,bl_cr_s5[0]_clone1$_DFF_P_,bl_cr_s5[0]$_DFF_P_,,,20,,,
clone,bl_cr_s5[0]_clone2$_DFF_P_,bl_cr_s5[0]$_DFF_P_,,,19,,,
register,u_linebuf/s5_y_avg[0]$_DFF_P_,,1,73,19,3,223.8,234.1
clone,u_linebuf/s5_y_avg[0]_clone1$_DFF_P_,u_linebuf/s5_y_avg[0]$_DFF_P_,,,18,,,
clone,u_linebuf/s5_y_avg[0]_clone2$_DFF_P_,u_linebuf/s5_y_avg[0]$_DFF_P_,,,18,,,
clone,u_linebuf/s5_y_avg[0]_clone3$_DFF_P_,u_linebuf/s5_y_avg[0]$_DFF_P_,,,18,,,
register,u_linebuf/s5_y_avg[1]$_DFF_P_,,1,95,24,3,131.8,58.1
clone,u_linebuf/s5_y_avg[1]_clone1$_DFF_P_,u_linebuf/s5_y_avg[1]$_DFF_P_,,,24,,,
clone,u_linebuf/s5_y_avg[1]_clone2$_DFF_P_,u_linebuf/s5_y_avg[1]$_DFF_P_,,,24,,,
clone,u_linebuf/s5_y_avg[1]_clone3$_DFF_P_,u_linebuf/s5_y_avg[1]$_DFF_P_,,,23,,,
register,u_linebuf/s5_y_avg[9]$_DFF_P_,,1,71,24,2,142.2,213.8
clone,u_linebuf/s5_y_avg[9]_clone1$_DFF_P_,u_linebuf/s5_y_avg[9]$_DFF_P_,,,24,,,
clone,u_linebuf/s5_y_avg[9]_clone2$_DFF_P_,u_linebuf/s5_y_avg[9]$_DFF_P_,,,23,,,
register,bl_cb_s5[8]$_DFF_P_,,1,31,19,1,160.0,19.8
clone,bl_cb_s5[8]_clone1$_DFF_P_,bl_cb_s5[8]$_DFF_P_,,,15,,,
register,bl_cb_s5[9]$_DFF_P_,,1,73,18,3,152.8,225.2
clone,bl_cb_s5[9]_clone1$_DFF_P_,bl_cb_s5[9]$_DFF_P_,,,19,,,
clone,bl_cb_s5[9]_clone2$_DFF_P_,bl_cb_s5[9]$_DFF_P_,,,18,,,
clone,bl_cb_s5[9]_clone3$_DFF_P_,bl_cb_s5[9]$_DFF_P_,,,18,,,
register,bl_cb_s5[7]$_DFF_P_,,1,39,19,1,140.3,78.2
clone,bl_cb_s5[7]_clone1$_DFF_P_,bl_cb_s5[7]$_DFF_P_,,,20,,,
register,u_linebuf/s5_y_avg[5]$_DFF_P_,,1,25,13,1,27.5,34.2
clone,u_linebuf/s5_y_avg[5]_clone1$_DFF_P_,u_linebuf/s5_y_avg[5]$_DFF_P_,,,12,,,
register,bl_cr_s5[8]$_DFF_P_,,1,47,16,2,288.8,286.7
clone,bl_cr_s5[8]_clone1$_DFF_P_,bl_cr_s5[8]$_DFF_P_,,,17,,,
clone,bl_cr_s5[8]_clone2$_DFF_P_,bl_cr_s5[8]$_DFF_P_,,,16,,,
register,bl_cr_s5[9]$_DFF_P_,,1,61,20,2,307.6,278.1
clone,bl_cr_s5[9]_clone1$_DFF_P_,bl_cr_s5[9]$_DFF_P_,,,21,,,
clone,bl_cr_s5[9]_clone2$_DFF_P_,bl_cr_s5[9]$_DFF_P_,,,20,,,
register,bl_cr_s5[7]$_DFF_P_,,1,51,17,2,249.0,213.4
clone,bl_cr_s5[7]_clone1$_DFF_P_,bl_cr_s5[7]$_DFF_P_,,,17,,,
clone,bl_cr_s5[7]_clone2$_DFF_P_,bl_cr_s5[7]$_DFF_P_,,,17,,,
register,bl_cb_s5[6]$_DFF_P_,,1,31,16,1,203.6,192.8
clone,bl_cb_s5[6]_clone1$_DFF_P_,bl_cb_s5[6]$_DFF_P_,,,15,,,
register,bl_cb_s5[5]$_DFF_P_,,1,43,22,1,131.5,150.5
clone,bl_cb_s5[5]_clone1$_DFF_P_,bl_cb_s5[5]$_DFF_P_,,,22,,,
register,bl_cb_s5[4]$_DFF_P_,,1,31,17,1,144.2,110.7
clone,bl_cb_s5[4]_clone1$_DFF_P_,bl_cb_s5[4]$_DFF_P_,,,16,,,
register,bl_cr_s5[6]$_DFF_P_,,1,49,16,2,250.1,295.1
clone,bl_cr_s5[6]_clone1$_DFF_P_,bl_cr_s5[6]$_DFF_P_,,,17,,,
clone,bl_cr_s5[6]_clone2$_DFF_P_,bl_cr_s5[6]$_DFF_P_,,,16,,,
register,bl_cr_s5[5]$_DFF_P_,,1,49,16,2,303.4,323.7
clone,bl_cr_s5[5]_clone1$_DFF_P_,bl_cr_s5[5]$_DFF_P_,,,17,,,
clone,bl_cr_s5[5]_clone2$_DFF_P_,bl_cr_s5[5]$_DFF_P_,,,16,,,
register,bl_cr_s5[4]$_DFF_P_,,1,53,18,2,214.0,255.8
clone,bl_cr_s5[4]_clone1$_DFF_P_,bl_cr_s5[4]$_DFF_P_,,,18,,,
clone,bl_cr_s5[4]_clone2$_DFF_P_,bl_cr_s5[4]$_DFF_P_,,,17,,,
register,g_lane[0].u_chroma_pred/out_phase$_SDFF_PP0_,,1,89,23,3,31.4,1.8
clone,g_lane[0].u_chroma_pred/out_phase_clone1$_SDFF_PP0_,g_lane[0].u_chroma_pred/out_phase$_SDFF_PP0_,,,22,,,
clone,g_lane[0].u_chroma_pred/out_phase_clone2$_SDFF_PP0_,g_lane[0].u_chroma_pred/out_phase$_SDFF_PP0_,,,22,,,
clone,g_lane[0].u_chroma_pred/out_phase_clone3$_SDFF_PP0_,g_lane[0].u_chroma_pred/out_phase$_SDFF_PP0_,,,22,,,
register,g_lane[0].u_luma_pred/s8_piece[6]$_DFF_P_,,1,25,14,1,255.2,244.1
clone,g_lane[0].u_luma_pred/s8_piece[6]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[6]$_DFF_P_,,,12,,,
register,g_lane[0].u_luma_pred/s8_piece[3]$_DFF_P_,,1,25,14,1,258.6,237.7
clone,g_lane[0].u_luma_pred/s8_piece[3]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[3]$_DFF_P_,,,12,,,
register,g_lane[0].u_luma_pred/s8_piece[2]$_DFF_P_,,1,25,13,1,261.0,287.3
clone,g_lane[0].u_luma_pred/s8_piece[2]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[2]$_DFF_P_,,,13,,,
register,g_lane[0].u_luma_pred/s8_piece[5]$_DFF_P_,,1,25,13,1,217.1,261.9
clone,g_lane[0].u_luma_pred/s8_piece[5]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[5]$_DFF_P_,,,13,,,
register,g_lane[0].u_luma_pred/s8_piece[4]$_DFF_P_,,1,25,14,1,214.9,201.0
clone,g_lane[0].u_luma_pred/s8_piece[4]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[4]$_DFF_P_,,,12,,,
register,g_lane[0].u_luma_pred/s8_piece[0]$_DFF_P_,,1,25,13,1,203.9,258.9
clone,g_lane[0].u_luma_pred/s8_piece[0]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[0]$_DFF_P_,,,13,,,
register,g_lane[0].u_luma_pred/s8_piece[1]$_DFF_P_,,1,25,13,1,251.4,275.7
clone,g_lane[0].u_luma_pred/s8_piece[1]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[1]$_DFF_P_,,,13,,,
register,g_lane[0].u_luma_pred/s8_piece[7]$_DFF_P_,,1,25,13,1,268.7,302.9
clone,g_lane[0].u_luma_pred/s8_piece[7]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s8_piece[7]$_DFF_P_,,,12,,,
register,g_lane[0].u_luma_pred/s7_piece[4]$_DFF_P_,,1,34,18,1,68.8,102.1
clone,g_lane[0].u_luma_pred/s7_piece[4]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[4]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[2]$_DFF_P_,,1,34,18,1,104.9,102.9
clone,g_lane[0].u_luma_pred/s7_piece[2]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[2]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[0]$_DFF_P_,,1,34,18,1,105.3,99.2
clone,g_lane[0].u_luma_pred/s7_piece[0]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[0]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[5]$_DFF_P_,,1,34,19,1,78.2,30.0
clone,g_lane[0].u_luma_pred/s7_piece[5]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[5]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[3]$_DFF_P_,,1,34,19,1,102.9,59.0
clone,g_lane[0].u_luma_pred/s7_piece[3]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[3]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[1]$_DFF_P_,,1,34,18,1,111.3,105.5
clone,g_lane[0].u_luma_pred/s7_piece[1]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[1]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[6]$_DFF_P_,,1,34,19,1,107.0,39.5
clone,g_lane[0].u_luma_pred/s7_piece[6]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[6]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s7_piece[7]$_DFF_P_,,1,34,18,1,116.1,93.1
clone,g_lane[0].u_luma_pred/s7_piece[7]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s7_piece[7]$_DFF_P_,,,18,,,
register,g_lane[0].u_luma_pred/multiplier[9]$_DFF_P_,,1,30,15,1,217.0,213.5
clone,g_lane[0].u_luma_pred/multiplier[9]_clone1$_DFF_P_,g_lane[0].u_luma_pred/multiplier[9]$_DFF_P_,,,15,,,
register,g_lane[0].u_luma_pred/multiplier[1]$_DFF_P_,,1,37,19,1,181.9,104.4
clone,g_lane[0].u_luma_pred/multiplier[1]_clone1$_DFF_P_,g_lane[0].u_luma_pred/multiplier[1]$_DFF_P_,,,18,,,
register,g_lane[0].u_luma_pred/multiplier[0]$_DFF_P_,,1,35,18,1,317.5,253.8
clone,g_lane[0].u_luma_pred/multiplier[0]_clone1$_DFF_P_,g_lane[0].u_luma_pred/multiplier[0]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/multiplier[11]$_DFF_P_,,1,33,17,1,158.1,78.2
clone,g_lane[0].u_luma_pred/multiplier[11]_clone1$_DFF_P_,g_lane[0].u_luma_pred/multiplier[11]$_DFF_P_,,,16,,,
register,g_lane[0].u_luma_pred/multiplier[10]$_DFF_P_,,1,35,18,1,222.7,221.4
clone,g_lane[0].u_luma_pred/multiplier[10]_clone1$_DFF_P_,g_lane[0].u_luma_pred/multiplier[10]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/multiplier[19]$_DFF_P_,,1,28,14,1,261.7,294.6
clone,g_lane[0].u_luma_pred/multiplier[19]_clone1$_DFF_P_,g_lane[0].u_luma_pred/multiplier[19]$_DFF_P_,,,14,,,
register,g_lane[0].u_luma_pred/s5_x[1]$_DFF_P_,,1,34,17,1,229.8,205.0
clone,g_lane[0].u_luma_pred/s5_x[1]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s5_x[1]$_DFF_P_,,,17,,,
register,g_lane[0].u_luma_pred/s5_x[0]$_DFF_P_,,1,28,14,1,312.1,308.6
clone,g_lane[0].u_luma_pred/s5_x[0]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s5_x[0]$_DFF_P_,,,14,,,
register,g_lane[0].u_luma_pred/s5_x[9]$_DFF_P_,,1,26,13,1,226.7,171.3
clone,g_lane[0].u_luma_pred/s5_x[9]_clone1$_DFF_P_,g_lane[0].u_luma_pred/s5_x[9]$_DFF_P_,,,14,,,
register,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,1,281,23,11,35.4,2.7
clone,g_lane[1].u_chroma_pred/bank_select_clone1$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone2$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone3$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone4$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone5$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone6$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone7$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone8$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone9$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,24,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone10$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
clone,g_lane[1].u_chroma_pred/bank_select_clone11$_SDFF_PP0_,g_lane[1].u_chroma_pred/bank_select$_SDFF_PP0_,,,23,,,
register,g_lane[1].u_chroma_pred/product[3].one[0]$_DFF_P_,,1,43,21,1,186.1,114.4
clone,g_lane[1].u_chroma_pred/product[3].one[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[3].one[0]$_DFF_P_,,,22,,,
register,g_lane[1].u_chroma_pred/product[2].one[0]$_DFF_P_,,1,40,20,1,187.9,146.5
clone,g_lane[1].u_chroma_pred/product[2].one[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[2].one[0]$_DFF_P_,,,20,,,
register,g_lane[1].u_chroma_pred/product[1].one[0]$_DFF_P_,,1,42,21,1,156.9,152.5
clone,g_lane[1].u_chroma_pred/product[1].one[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[1].one[0]$_DFF_P_,,,21,,,
register,g_lane[1].u_chroma_pred/product[4].one[0]$_DFF_P_,,1,45,22,1,153.3,145.8
clone,g_lane[1].u_chroma_pred/product[4].one[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[4].one[0]$_DFF_P_,,,23,,,
register,g_lane[1].u_chroma_pred/phase[10]$_SDFF_PP0_,,1,50,17,2,247.7,298.9
clone,g_lane[1].u_chroma_pred/phase[10]_clone1$_SDFF_PP0_,g_lane[1].u_chroma_pred/phase[10]$_SDFF_PP0_,,,17,,,
clone,g_lane[1].u_chroma_pred/phase[10]_clone2$_SDFF_PP0_,g_lane[1].u_chroma_pred/phase[10]$_SDFF_PP0_,,,16,,,
register,g_lane[1].u_chroma_pred/product[4].neg[0]$_DFF_P_,,1,36,18,1,106.3,48.7
clone,g_lane[1].u_chroma_pred/product[4].neg[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[4].neg[0]$_DFF_P_,,,18,,,
register,g_lane[1].u_chroma_pred/product[7].one[0]$_DFF_P_,,1,45,22,1,193.9,179.0
clone,g_lane[1].u_chroma_pred/product[7].one[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[7].one[0]$_DFF_P_,,,23,,,
register,g_lane[1].u_chroma_pred/product[1].one[5]$_DFF_P_,,1,27,14,1,126.1,134.1
clone,g_lane[1].u_chroma_pred/product[1].one[5]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[1].one[5]$_DFF_P_,,,13,,,
register,g_lane[1].u_chroma_pred/product[4].one[5]$_DFF_P_,,1,34,17,1,128.2,122.2
clone,g_lane[1].u_chroma_pred/product[4].one[5]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[4].one[5]$_DFF_P_,,,17,,,
register,g_lane[1].u_chroma_pred/product[1].neg[0]$_DFF_P_,,1,32,16,1,134.5,106.1
clone,g_lane[1].u_chroma_pred/product[1].neg[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[1].neg[0]$_DFF_P_,,,16,,,
register,g_lane[1].u_chroma_pred/product[2].neg[0]$_DFF_P_,,1,33,17,1,107.6,61.7
clone,g_lane[1].u_chroma_pred/product[2].neg[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[2].neg[0]$_DFF_P_,,,16,,,
register,g_lane[1].u_chroma_pred/product[3].neg[0]$_DFF_P_,,1,33,17,1,121.2,41.2
clone,g_lane[1].u_chroma_pred/product[3].neg[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[3].neg[0]$_DFF_P_,,,17,,,
register,g_lane[1].u_chroma_pred/product[7].neg[0]$_DFF_P_,,1,37,19,1,115.6,29.4
clone,g_lane[1].u_chroma_pred/product[7].neg[0]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[7].neg[0]$_DFF_P_,,,19,,,
register,g_lane[1].u_chroma_pred/product[6].one[5]$_DFF_P_,,1,27,14,1,88.4,35.4
clone,g_lane[1].u_chroma_pred/product[6].one[5]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/product[6].one[5]$_DFF_P_,,,13,,,
register,g_lane[1].u_chroma_pred/s7_t4[1]$_DFF_P_,,1,30,15,1,180.6,180.7
clone,g_lane[1].u_chroma_pred/s7_t4[1]_clone1$_DFF_P_,g_lane[1].u_chroma_pred/s7_t4[1]$_DFF_P_,,,15,,,
register,g_lane[1].u_chroma_pred/out_phase$_SDFF_PP0_,,1,89,23,3,50.3,23.3
clone,g_lane[1].u_chroma_pred/out_phase_clone1$_SDFF_PP0_,g_lane[1].u_chroma_pred/out_phase$_SDFF_PP0_,,,22,,,
clone,g_lane[1].u_chroma_pred/out_phase_clone2$_SDFF_PP0_,g_lane[1].u_chroma_pred/out_phase$_SDFF_PP0_,,,22,,,
clone,g_lane[1].u_chroma_pred/out_phase_clone3$_SDFF_PP0_,g_lane[1].u_chroma_pred/out_phase$_SDFF_PP0_,,,22,,,
register,g_lane[1].u_luma_pred/s8_piece[6]$_DFF_P_,,1,25,14,1,262.5,293.5
clone,g_lane[1].u_luma_pred/s8_piece[6]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[6]$_DFF_P_,,,12,,,
register,g_lane[1].u_luma_pred/s8_piece[3]$_DFF_P_,,1,25,13,1,293.3,324.5
clone,g_lane[1].u_luma_pred/s8_piece[3]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[3]$_DFF_P_,,,13,,,
register,g_lane[1].u_luma_pred/s8_piece[2]$_DFF_P_,,1,25,13,1,288.5,310.6
clone,g_lane[1].u_luma_pred/s8_piece[2]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[2]$_DFF_P_,,,13,,,
register,g_lane[1].u_luma_pred/s8_piece[5]$_DFF_P_,,1,25,13,1,245.5,280.7
clone,g_lane[1].u_luma_pred/s8_piece[5]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[5]$_DFF_P_,,,12,,,
register,g_lane[1].u_luma_pred/s8_piece[4]$_DFF_P_,,1,25,13,1,252.8,276.7
clone,g_lane[1].u_luma_pred/s8_piece[4]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[4]$_DFF_P_,,,12,,,
register,g_lane[1].u_luma_pred/s8_piece[0]$_DFF_P_,,1,25,13,1,249.6,271.6
clone,g_lane[1].u_luma_pred/s8_piece[0]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[0]$_DFF_P_,,,12,,,
register,g_lane[1].u_luma_pred/s8_piece[1]$_DFF_P_,,1,25,13,1,284.1,319.4
clone,g_lane[1].u_luma_pred/s8_piece[1]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[1]$_DFF_P_,,,12,,,
register,g_lane[1].u_luma_pred/s8_piece[7]$_DFF_P_,,1,25,13,1,276.3,305.6
clone,g_lane[1].u_luma_pred/s8_piece[7]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s8_piece[7]$_DFF_P_,,,13,,,
register,g_lane[1].u_luma_pred/s7_piece[4]$_DFF_P_,,1,34,18,1,64.2,64.4
clone,g_lane[1].u_luma_pred/s7_piece[4]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[4]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/s7_piece[2]$_DFF_P_,,1,34,18,1,89.2,80.6
clone,g_lane[1].u_luma_pred/s7_piece[2]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[2]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/s7_piece[0]$_DFF_P_,,1,34,18,1,46.1,76.1
clone,g_lane[1].u_luma_pred/s7_piece[0]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[0]$_DFF_P_,,,18,,,
register,g_lane[1].u_luma_pred/s7_piece[5]$_DFF_P_,,1,34,18,1,98.9,87.9
clone,g_lane[1].u_luma_pred/s7_piece[5]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[5]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/s7_piece[3]$_DFF_P_,,1,34,17,1,80.2,84.1
clone,g_lane[1].u_luma_pred/s7_piece[3]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[3]$_DFF_P_,,,18,,,
register,g_lane[1].u_luma_pred/s7_piece[1]$_DFF_P_,,1,34,18,1,100.8,102.6
clone,g_lane[1].u_luma_pred/s7_piece[1]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[1]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/s7_piece[6]$_DFF_P_,,1,34,18,1,61.1,81.6
clone,g_lane[1].u_luma_pred/s7_piece[6]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[6]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/s7_piece[7]$_DFF_P_,,1,34,18,1,100.4,79.1
clone,g_lane[1].u_luma_pred/s7_piece[7]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s7_piece[7]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/multiplier[9]$_DFF_P_,,1,30,15,1,644.7,713.7
clone,g_lane[1].u_luma_pred/multiplier[9]_clone1$_DFF_P_,g_lane[1].u_luma_pred/multiplier[9]$_DFF_P_,,,15,,,
register,g_lane[1].u_luma_pred/multiplier[1]$_DFF_P_,,1,37,19,1,152.4,102.5
clone,g_lane[1].u_luma_pred/multiplier[1]_clone1$_DFF_P_,g_lane[1].u_luma_pred/multiplier[1]$_DFF_P_,,,18,,,
register,g_lane[1].u_luma_pred/multiplier[0]$_DFF_P_,,1,35,18,1,256.6,264.5
clone,g_lane[1].u_luma_pred/multiplier[0]_clone1$_DFF_P_,g_lane[1].u_luma_pred/multiplier[0]$_DFF_P_,,,18,,,
register,g_lane[1].u_luma_pred/multiplier[11]$_DFF_P_,,1,33,17,1,152.1,69.4
clone,g_lane[1].u_luma_pred/multiplier[11]_clone1$_DFF_P_,g_lane[1].u_luma_pred/multiplier[11]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/multiplier[10]$_DFF_P_,,1,35,18,1,216.3,204.1
clone,g_lane[1].u_luma_pred/multiplier[10]_clone1$_DFF_P_,g_lane[1].u_luma_pred/multiplier[10]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/multiplier[19]$_DFF_P_,,1,28,14,1,246.3,281.2
clone,g_lane[1].u_luma_pred/multiplier[19]_clone1$_DFF_P_,g_lane[1].u_luma_pred/multiplier[19]$_DFF_P_,,,14,,,
register,g_lane[1].u_luma_pred/s5_x[1]$_DFF_P_,,1,34,18,1,203.7,223.9
clone,g_lane[1].u_luma_pred/s5_x[1]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s5_x[1]$_DFF_P_,,,17,,,
register,g_lane[1].u_luma_pred/s5_x[0]$_DFF_P_,,1,28,14,1,268.5,227.6
clone,g_lane[1].u_luma_pred/s5_x[0]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s5_x[0]$_DFF_P_,,,14,,,
register,g_lane[1].u_luma_pred/s5_x[9]$_DFF_P_,,1,26,13,1,201.5,173.8
clone,g_lane[1].u_luma_pred/s5_x[9]_clone1$_DFF_P_,g_lane[1].u_luma_pred/s5_x[9]$_DFF_P_,,,13,,,
