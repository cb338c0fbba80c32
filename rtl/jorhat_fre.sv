module jorhat_fre #(
    parameter int LANES = 2
) (
    input  logic                  pix_clk,
    input  logic                  pix_rst_n,
    input  logic                  reg_clk,
    input  logic                  reg_rst_n,

    input  logic                  s_hdr_tvalid,
    input  logic                  s_hdr_tuser,
    input  logic                  s_hdr_tlast,
    input  logic [12*LANES+23:0]  s_hdr_tdata,

    output logic                  m_bl_tvalid,
    output logic                  m_bl_tuser,
    output logic                  m_bl_tlast,
    output logic [10*LANES+19:0]  m_bl_tdata,

    output logic                  m_el_tvalid,
    output logic                  m_el_tuser,
    output logic                  m_el_tlast,
    output logic [8*LANES+15:0]   m_el_tdata,

    input  logic                  reg_req,
    input  logic                  reg_we,
    input  logic [7:0]            reg_addr,
    input  logic [31:0]           reg_wdata,
    output logic                  reg_ack,
    output logic [31:0]           reg_rdata,

    input  logic                  scan_en,
    input  logic [7:0]            scan_in,
    output logic [7:0]            scan_out
);

    // scan chains are stitched in the layout
    logic [7:0] unused_scan_in;

    assign unused_scan_in = scan_in;
    assign scan_out = 8'd0;

    // resets
    logic pix_rst;
    logic reg_rst;

    fre_rst_sync u_pix_rst (
        .clk      (pix_clk),
        .rst_n_in (pix_rst_n),
        .rst      (pix_rst)
    );

    fre_rst_sync u_reg_rst (
        .clk      (reg_clk),
        .rst_n_in (reg_rst_n),
        .rst      (reg_rst)
    );

    // registers and shadow copy
    logic          commit_req;
    logic          commit_ack;
    logic          pix_defaults;
    logic          swap_skipped;
    logic          frame_dropped;
    logic          swap_skipped_set;
    logic          frame_dropped_set;

    logic [12:0]   stage_frame_height;
    logic [8:0]    stage_blend_weight;
    logic [15:0]   stage_cb_gain;
    logic [9:0]    stage_cb_offset;
    logic [15:0]   stage_cr_gain;
    logic [9:0]    stage_cr_offset;
    logic [69:0]   stage_luma_pivot;
    logic [191:0]  stage_luma_a0;
    logic [127:0]  stage_luma_a1;
    logic [127:0]  stage_luma_a2;
    logic [23:0]   stage_cb_c0;
    logic [111:0]  stage_cb_coef;
    logic [23:0]   stage_cr_c0;
    logic [111:0]  stage_cr_coef;
    logic [31:0]   stage_resq_y;
    logic [31:0]   stage_resq_cb;
    logic [31:0]   stage_resq_cr;

    logic [12:0]   frame_height;
    logic [8:0]    blend_weight;
    logic [15:0]   cb_gain;
    logic [9:0]    cb_offset;
    logic [15:0]   cr_gain;
    logic [9:0]    cr_offset;
    logic [69:0]   luma_pivot;
    logic [191:0]  luma_a0;
    logic [127:0]  luma_a1;
    logic [127:0]  luma_a2;
    logic [23:0]   cb_c0;
    logic [111:0]  cb_coef;
    logic [23:0]   cr_c0;
    logic [111:0]  cr_coef;
    logic [31:0]   resq_y;
    logic [31:0]   resq_cb;
    logic [31:0]   resq_cr;

    fre_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk                (reg_clk),
        .rst                (reg_rst),
        .pix_rst_n          (pix_rst_n),
        .reg_req            (reg_req),
        .reg_we             (reg_we),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .commit_req         (commit_req),
        .commit_ack         (commit_ack),
        .pix_defaults       (pix_defaults),
        .swap_skipped       (swap_skipped),
        .frame_dropped      (frame_dropped),
        .stage_frame_height (stage_frame_height),
        .stage_blend_weight (stage_blend_weight),
        .stage_cb_gain      (stage_cb_gain),
        .stage_cb_offset    (stage_cb_offset),
        .stage_cr_gain      (stage_cr_gain),
        .stage_cr_offset    (stage_cr_offset),
        .stage_luma_pivot   (stage_luma_pivot),
        .stage_luma_a0      (stage_luma_a0),
        .stage_luma_a1      (stage_luma_a1),
        .stage_luma_a2      (stage_luma_a2),
        .stage_cb_c0        (stage_cb_c0),
        .stage_cb_coef      (stage_cb_coef),
        .stage_cr_c0        (stage_cr_c0),
        .stage_cr_coef      (stage_cr_coef),
        .stage_resq_y       (stage_resq_y),
        .stage_resq_cb      (stage_resq_cb),
        .stage_resq_cr      (stage_resq_cr)
    );

    logic ready;
    logic in_frame;
    logic start;
    logic pipe_empty;

    fre_shadow u_shadow (
        .clk                (pix_clk),
        .rst                (pix_rst),
        .scan_en            (scan_en),
        .commit_req         (commit_req),
        .commit_ack         (commit_ack),
        .ready              (ready),
        .in_frame           (in_frame),
        .start              (start),
        .pipe_empty         (pipe_empty),
        .swap_skipped_set   (swap_skipped_set),
        .frame_dropped_set  (frame_dropped_set),
        .pix_defaults       (pix_defaults),
        .swap_skipped       (swap_skipped),
        .frame_dropped      (frame_dropped),
        .stage_frame_height (stage_frame_height),
        .stage_blend_weight (stage_blend_weight),
        .stage_cb_gain      (stage_cb_gain),
        .stage_cb_offset    (stage_cb_offset),
        .stage_cr_gain      (stage_cr_gain),
        .stage_cr_offset    (stage_cr_offset),
        .stage_luma_pivot   (stage_luma_pivot),
        .stage_luma_a0      (stage_luma_a0),
        .stage_luma_a1      (stage_luma_a1),
        .stage_luma_a2      (stage_luma_a2),
        .stage_cb_c0        (stage_cb_c0),
        .stage_cb_coef      (stage_cb_coef),
        .stage_cr_c0        (stage_cr_c0),
        .stage_cr_coef      (stage_cr_coef),
        .stage_resq_y       (stage_resq_y),
        .stage_resq_cb      (stage_resq_cb),
        .stage_resq_cr      (stage_resq_cr),
        .frame_height       (frame_height),
        .blend_weight       (blend_weight),
        .cb_gain            (cb_gain),
        .cb_offset          (cb_offset),
        .cr_gain            (cr_gain),
        .cr_offset          (cr_offset),
        .luma_pivot         (luma_pivot),
        .luma_a0            (luma_a0),
        .luma_a1            (luma_a1),
        .luma_a2            (luma_a2),
        .cb_c0              (cb_c0),
        .cb_coef            (cb_coef),
        .cr_c0              (cr_c0),
        .cr_coef            (cr_coef),
        .resq_y             (resq_y),
        .resq_cb            (resq_cb),
        .resq_cr            (resq_cr)
    );

    // input stage
    logic                 s1_valid;
    logic                 s1_sof;
    logic                 s1_eol;
    logic                 s1_frame_end;
    logic                 s1_odd;
    logic [11:0]          s1_beat;
    logic [12*LANES-1:0]  s1_y;
    logic [11:0]          s1_cb;
    logic [11:0]          s1_cr;

    fre_input #(
        .LANES (LANES)
    ) u_input (
        .clk          (pix_clk),
        .rst          (pix_rst),
        .ready        (ready),
        .frame_height (frame_height),
        .s_hdr_tvalid (s_hdr_tvalid),
        .s_hdr_tdata  (s_hdr_tdata),
        .s_hdr_tuser  (s_hdr_tuser),
        .s_hdr_tlast  (s_hdr_tlast),
        .s1_valid     (s1_valid),
        .s1_sof       (s1_sof),
        .s1_eol       (s1_eol),
        .s1_frame_end (s1_frame_end),
        .s1_odd       (s1_odd),
        .s1_beat      (s1_beat),
        .s1_y         (s1_y),
        .s1_cb        (s1_cb),
        .s1_cr        (s1_cr),
        .in_frame     (in_frame),
        .start        (start),
        .pipe_empty   (pipe_empty)
    );

    // control from stage 1 to stage 5
    logic        valid_s [2:5];
    logic        sof_s [2:4];
    logic        eol_s [2:4];
    logic        odd_s [2:4];
    logic [11:0] beat_s [2:4];
    logic        pair_s5;
    logic        lane_s5;

    always_ff @(posedge pix_clk) begin
        if (pix_rst) begin
            for (int n = 2; n <= 5; n++) begin
                valid_s[n] <= 1'b0;
            end
        end else begin
            valid_s[2] <= s1_valid;
            for (int n = 3; n <= 5; n++) begin
                valid_s[n] <= valid_s[n-1];
            end
        end
    end

    always_ff @(posedge pix_clk) begin
        sof_s[2] <= s1_sof;
        eol_s[2] <= s1_eol;
        odd_s[2] <= s1_odd;
        beat_s[2] <= s1_beat;
        for (int n = 3; n <= 4; n++) begin
            sof_s[n] <= sof_s[n-1];
            eol_s[n] <= eol_s[n-1];
            odd_s[n] <= odd_s[n-1];
            beat_s[n] <= beat_s[n-1];
        end
    end

    // chroma pair k of an odd line goes to lane k mod LANES, and a single
    // lane takes a pair on every second beat
    logic pair_s4;
    logic lane_s4;

    assign pair_s4 = odd_s[4] && (LANES == 2 || !beat_s[4][0]);
    assign lane_s4 = LANES == 2 && beat_s[4][0];

    always_ff @(posedge pix_clk) begin
        pair_s5 <= pair_s4;
        lane_s5 <= lane_s4;
    end

    // HDR samples to the residual stage
    logic [12*LANES-1:0] y_s [2:13];
    logic [11:0]         cb_s [2:13];
    logic [11:0]         cr_s [2:14];

    always_ff @(posedge pix_clk) begin
        y_s[2] <= s1_y;
        cb_s[2] <= s1_cb;
        cr_s[2] <= s1_cr;
        for (int n = 3; n <= 13; n++) begin
            y_s[n] <= y_s[n-1];
            cb_s[n] <= cb_s[n-1];
        end
        for (int n = 3; n <= 14; n++) begin
            cr_s[n] <= cr_s[n-1];
        end
    end

    // histograms, table build and reshaping
    logic                hist_count;
    logic                hist_fetch_en;
    logic [6:0]          hist_fetch_addr;
    logic                hist_clear_en;
    logic [6:0]          hist_clear_addr;
    logic [64*LANES-1:0] hist_rdata;
    logic                read_half;
    logic [1:0]          table_wen;
    logic [7:0]          table_addr;
    logic [63:0]         table_wdata;

    fre_cdf #(
        .LANES (LANES)
    ) u_cdf (
        .clk               (pix_clk),
        .rst               (pix_rst),
        .scan_en           (scan_en),
        .s1_valid          (s1_valid),
        .s1_sof            (s1_sof),
        .s1_frame_end      (s1_frame_end),
        .blend_weight      (blend_weight),
        .hist_rdata        (hist_rdata),
        .ready             (ready),
        .hist_count        (hist_count),
        .hist_fetch_en     (hist_fetch_en),
        .hist_fetch_addr   (hist_fetch_addr),
        .hist_clear_en     (hist_clear_en),
        .hist_clear_addr   (hist_clear_addr),
        .read_half         (read_half),
        .table_wen         (table_wen),
        .table_addr        (table_addr),
        .table_wdata       (table_wdata),
        .swap_skipped_set  (swap_skipped_set),
        .frame_dropped_set (frame_dropped_set)
    );

    logic [9:0] bl_cb_s4;
    logic [9:0] bl_cr_s4;
    logic [9:0] bl_cb_s5;
    logic [9:0] bl_cr_s5;

    fre_chroma_scale u_chroma_scale (
        .clk       (pix_clk),
        .s1_cb     (s1_cb),
        .s1_cr     (s1_cr),
        .cb_gain   (cb_gain),
        .cb_offset (cb_offset),
        .cr_gain   (cr_gain),
        .cr_offset (cr_offset),
        .bl_cb     (bl_cb_s4),
        .bl_cr     (bl_cr_s4)
    );

    always_ff @(posedge pix_clk) begin
        bl_cb_s5 <= bl_cb_s4;
        bl_cr_s5 <= bl_cr_s4;
    end

    logic [10*LANES-1:0] bl_y_s4;

    // 2x2 luma average
    logic [9:0] y_avg_s5;

    fre_linebuf #(
        .LANES (LANES)
    ) u_linebuf (
        .clk      (pix_clk),
        .rst      (pix_rst),
        .scan_en  (scan_en),
        .s4_valid (valid_s[4]),
        .s4_sof   (sof_s[4]),
        .s4_eol   (eol_s[4]),
        .s4_odd   (odd_s[4]),
        .s4_beat  (beat_s[4]),
        .s4_bl_y  (bl_y_s4),
        .s5_y_avg (y_avg_s5)
    );

    // luma and chroma lanes
    logic [8*LANES-1:0] el_y_s16;
    logic [8*LANES-1:0] el_c;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        fre_hist u_hist (
            .clk        (pix_clk),
            .scan_en    (scan_en),
            .rst        (pix_rst),
            .count      (hist_count),
            .bin        (s1_y[12*l+4 +: 8]),
            .fetch_en   (hist_fetch_en),
            .fetch_addr (hist_fetch_addr),
            .clear_en   (hist_clear_en),
            .clear_addr (hist_clear_addr),
            .rdata      (hist_rdata[64*l +: 64])
        );

        fre_reshape u_reshape (
            .clk         (pix_clk),
            .scan_en     (scan_en),
            .valid       (s1_valid),
            .y           (s1_y[12*l +: 12]),
            .read_half   (read_half),
            .table_wen   (table_wen),
            .table_addr  (table_addr),
            .table_wdata (table_wdata),
            .bl_y        (bl_y_s4[10*l +: 10])
        );

        logic [11:0] luma_pred;

        fre_luma_pred u_luma_pred (
            .clk        (pix_clk),
            .in_x       (bl_y_s4[10*l +: 10]),
            .luma_pivot (luma_pivot),
            .luma_a0    (luma_a0),
            .luma_a1    (luma_a1),
            .luma_a2    (luma_a2),
            .out_pred   (luma_pred)
        );

        fre_resq u_resq_y (
            .clk         (pix_clk),
            .in_x        (y_s[13][12*l +: 12]),
            .in_pred     (luma_pred),
            .in_deadzone (resq_y[11:0]),
            .in_slope    (resq_y[23:12]),
            .in_offset   (resq_y[31:24]),
            .out_el      (el_y_s16[8*l +: 8])
        );

        logic        unused_chroma_valid;
        logic        chroma_phase;
        logic [11:0] chroma_pred;
        logic [31:0] chroma_resq;

        fre_chroma_pred u_chroma_pred (
            .clk       (pix_clk),
            .rst       (pix_rst),
            .scan_en   (scan_en),
            .in_valid  (valid_s[5] && pair_s5 && lane_s5 == 1'(l)),
            .in_y      (y_avg_s5),
            .in_cb     (bl_cb_s5),
            .in_cr     (bl_cr_s5),
            .cb_c0     (cb_c0),
            .cb_coef   (cb_coef),
            .cr_c0     (cr_c0),
            .cr_coef   (cr_coef),
            .out_valid (unused_chroma_valid),
            .out_phase (chroma_phase),
            .out_pred  (chroma_pred)
        );

        // Cb of the lane's pair is at stage 13, its Cr one cycle later
        assign chroma_resq = chroma_phase ? resq_cr : resq_cb;

        fre_resq u_resq_c (
            .clk         (pix_clk),
            .in_x        (chroma_phase ? cr_s[14] : cb_s[13]),
            .in_pred     (chroma_pred),
            .in_deadzone (chroma_resq[11:0]),
            .in_slope    (chroma_resq[23:12]),
            .in_offset   (chroma_resq[31:24]),
            .out_el      (el_c[8*l +: 8])
        );
    end

    // output alignment
    fre_output #(
        .LANES (LANES)
    ) u_output (
        .clk         (pix_clk),
        .rst         (pix_rst),
        .s4_valid    (valid_s[4]),
        .s4_sof      (sof_s[4]),
        .s4_eol      (eol_s[4]),
        .s4_pair     (pair_s4),
        .s4_lane     (lane_s4),
        .s4_bl_y     (bl_y_s4),
        .s4_bl_cb    (bl_cb_s4),
        .s4_bl_cr    (bl_cr_s4),
        .s16_el_y    (el_y_s16),
        .el_c        (el_c),
        .m_bl_tvalid (m_bl_tvalid),
        .m_bl_tuser  (m_bl_tuser),
        .m_bl_tlast  (m_bl_tlast),
        .m_bl_tdata  (m_bl_tdata),
        .m_el_tvalid (m_el_tvalid),
        .m_el_tuser  (m_el_tuser),
        .m_el_tlast  (m_el_tlast),
        .m_el_tdata  (m_el_tdata)
    );

endmodule
