module fre_input #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  ready,
    input  logic [12:0]           frame_height,

    input  logic                  s_hdr_tvalid,
    input  logic [12*LANES+23:0]  s_hdr_tdata,
    input  logic                  s_hdr_tuser,
    input  logic                  s_hdr_tlast,

    output logic                  s1_valid,
    output logic                  s1_sof,
    output logic                  s1_eol,
    output logic                  s1_frame_end,
    output logic                  s1_odd,
    output logic [11:0]           s1_beat,
    output logic [12*LANES-1:0]   s1_y,
    output logic [11:0]           s1_cb,
    output logic [11:0]           s1_cr,
    output logic                  in_frame,
    output logic                  start,
    output logic                  pipe_empty
);

    localparam int DRAIN = 19;

    logic        frame_open;
    logic [12:0] s1_lines;
    logic [11:0] beat_next;
    logic [12:0] line_next;
    logic [4:0]  quiet;

    // the frame height is compared at stage 1, so that a start of frame
    // accepted in the cycle of a shadow copy already uses the new height
    assign s1_frame_end = s1_eol && s1_lines == frame_height;

    logic continuing;
    logic accept;
    logic [11:0] beat;
    logic [12:0] line;

    assign continuing = frame_open && !s1_frame_end;
    assign accept = s_hdr_tvalid && ready && (s_hdr_tuser || continuing);
    // a start of frame accepted in this cycle ends the open frame, so the shadow copy
    // may be made in its cycle once the pipeline is empty, whatever the frame height
    assign start = s_hdr_tvalid && ready && s_hdr_tuser;
    assign in_frame = frame_open && !start;
    assign beat = s_hdr_tuser ? 12'd0 : beat_next;
    assign line = s_hdr_tuser ? 13'd0 : line_next;

    // stage-1 control
    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s1_sof <= 1'b0;
            s1_eol <= 1'b0;
            frame_open <= 1'b0;
        end else begin
            s1_valid <= accept;
            s1_sof <= accept && s_hdr_tuser;
            s1_eol <= accept && s_hdr_tlast;
            frame_open <= accept || continuing;
        end
    end

    // position in the frame
    always_ff @(posedge clk) begin
        if (rst) begin
            beat_next <= 12'd0;
            line_next <= 13'd0;
        end else if (accept) begin
            if (s_hdr_tlast) begin
                beat_next <= 12'd0;
                line_next <= line + 13'd1;
            end else begin
                beat_next <= (beat == 12'hfff) ? beat : beat + 12'd1;
                line_next <= line;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            s1_beat <= beat;
            s1_odd <= line[0];
            s1_lines <= line + 13'd1;
        end
    end

    // samples
    always_ff @(posedge clk) begin
        s1_y <= s_hdr_tdata[12*LANES-1:0];
        s1_cb <= s_hdr_tdata[12*LANES+11:12*LANES];
        s1_cr <= s_hdr_tdata[12*LANES+23:12*LANES+12];
    end

    // cycles since the last accepted beat
    always_ff @(posedge clk) begin
        if (rst) begin
            quiet <= 5'(DRAIN);
            pipe_empty <= 1'b1;
        end else if (accept) begin
            quiet <= 5'd1;
            pipe_empty <= 1'b0;
        end else begin
            if (quiet != 5'(DRAIN)) begin
                quiet <= quiet + 5'd1;
            end
            pipe_empty <= quiet >= 5'(DRAIN - 1);
        end
    end

endmodule
