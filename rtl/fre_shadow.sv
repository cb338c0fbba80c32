module fre_shadow (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,

    input  logic          commit_req,
    output logic          commit_ack,
    input  logic          ready,
    input  logic          in_frame,
    input  logic          start,
    input  logic          pipe_empty,
    input  logic          swap_skipped_set,
    input  logic          frame_dropped_set,
    output logic          pix_defaults,
    output logic          swap_skipped,
    output logic          frame_dropped,

    input  logic [12:0]   stage_frame_height,
    input  logic [8:0]    stage_blend_weight,
    input  logic [15:0]   stage_cb_gain,
    input  logic [9:0]    stage_cb_offset,
    input  logic [15:0]   stage_cr_gain,
    input  logic [9:0]    stage_cr_offset,
    input  logic [69:0]   stage_luma_pivot,
    input  logic [191:0]  stage_luma_a0,
    input  logic [127:0]  stage_luma_a1,
    input  logic [127:0]  stage_luma_a2,
    input  logic [23:0]   stage_cb_c0,
    input  logic [111:0]  stage_cb_coef,
    input  logic [23:0]   stage_cr_c0,
    input  logic [111:0]  stage_cr_coef,
    input  logic [31:0]   stage_resq_y,
    input  logic [31:0]   stage_resq_cb,
    input  logic [31:0]   stage_resq_cr,

    output logic [12:0]   frame_height,
    output logic [8:0]    blend_weight,
    output logic [15:0]   cb_gain,
    output logic [9:0]    cb_offset,
    output logic [15:0]   cr_gain,
    output logic [9:0]    cr_offset,
    output logic [69:0]   luma_pivot,
    output logic [191:0]  luma_a0,
    output logic [127:0]  luma_a1,
    output logic [127:0]  luma_a2,
    output logic [23:0]   cb_c0,
    output logic [111:0]  cb_coef,
    output logic [23:0]   cr_c0,
    output logic [111:0]  cr_coef,
    output logic [31:0]   resq_y,
    output logic [31:0]   resq_cb,
    output logic [31:0]   resq_cr
);

    // commit request from the register domain
    logic req_sync;
    logic copy;

    fre_sync u_sync (
        .clk (clk),
        .d   (commit_req),
        .q   (req_sync)
    );

    assign copy = req_sync && !commit_ack && ready && !in_frame && pipe_empty;

    always_ff @(posedge clk) begin
        if (rst) begin
            commit_ack <= 1'b0;
        end else if (copy) begin
            commit_ack <= 1'b1;
        end else if (!req_sync) begin
            commit_ack <= 1'b0;
        end
    end

    // status flags. SWAP_SKIPPED and FRAME_DROPPED are set two cycles after the input
    // cycle of their start of frame. A copy made in the cycle of an accepted start of
    // frame therefore clears these two bits two cycles late, in the cycle in which that
    // start of frame's set arrives, and the set wins; any other copy clears them at once.
    logic [1:0] copy_sof;
    logic       clear;

    assign clear = (copy && !start) || copy_sof[1];

    always_ff @(posedge clk) begin
        if (rst) begin
            copy_sof <= 2'b00;
            pix_defaults <= 1'b1;
            swap_skipped <= 1'b0;
            frame_dropped <= 1'b0;
        end else begin
            copy_sof <= {copy_sof[0], copy && start};
            if (copy) begin
                pix_defaults <= 1'b0;
            end
            if (swap_skipped_set) begin
                swap_skipped <= 1'b1;
            end else if (clear) begin
                swap_skipped <= 1'b0;
            end
            if (frame_dropped_set) begin
                frame_dropped <= 1'b1;
            end else if (clear) begin
                frame_dropped <= 1'b0;
            end
        end
    end

    // the shadow gate also opens during reset so that the defaults load
    logic shadow_clk;

    fre_icg u_icg (
        .clk     (clk),
        .en      (copy || rst),
        .scan_en (scan_en),
        .gclk    (shadow_clk)
    );

    // the staging registers are stable while the request is high, so they
    // are sampled here without synchronizers
    always_ff @(posedge shadow_clk) begin
        if (rst) begin
            frame_height <= 13'd4320;
            blend_weight <= 9'd0;
            cb_gain <= 16'd4096;
            cb_offset <= 10'd0;
            cr_gain <= 16'd4096;
            cr_offset <= 10'd0;
            for (int k = 1; k <= 7; k++) begin
                luma_pivot[10*k-1 -: 10] <= 10'(128 * k);
            end
            luma_a0 <= '0;
            luma_a1 <= {8{16'd16384}};
            luma_a2 <= '0;
            cb_c0 <= 24'd0;
            cb_coef <= 112'(16384) << 16;
            cr_c0 <= 24'd0;
            cr_coef <= 112'(16384) << 32;
            resq_y <= {8'd128, 12'd256, 12'd0};
            resq_cb <= {8'd128, 12'd256, 12'd0};
            resq_cr <= {8'd128, 12'd256, 12'd0};
        end else begin
            frame_height <= stage_frame_height;
            blend_weight <= (stage_blend_weight > 9'd256) ? 9'd256 : stage_blend_weight;
            cb_gain <= stage_cb_gain;
            cb_offset <= stage_cb_offset;
            cr_gain <= stage_cr_gain;
            cr_offset <= stage_cr_offset;
            luma_pivot <= stage_luma_pivot;
            luma_a0 <= stage_luma_a0;
            luma_a1 <= stage_luma_a1;
            luma_a2 <= stage_luma_a2;
            cb_c0 <= stage_cb_c0;
            cb_coef <= stage_cb_coef;
            cr_c0 <= stage_cr_c0;
            cr_coef <= stage_cr_coef;
            resq_y <= stage_resq_y;
            resq_cb <= stage_resq_cb;
            resq_cr <= stage_resq_cr;
        end
    end

endmodule
