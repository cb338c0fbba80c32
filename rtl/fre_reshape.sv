module fre_reshape (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        valid,
    input  logic [11:0] y,
    input  logic        read_half,
    input  logic [1:0]  table_wen,
    input  logic [7:0]  table_addr,
    input  logic [63:0] table_wdata,
    output logic [9:0]  bl_y
);

    logic [63:0] word0;
    logic [63:0] word1;
    logic        half_s2;
    logic [3:0]  low_s2;
    logic [63:0] word;
    logic [15:0] entry;
    logic [9:0]  code_s3;
    logic [5:0]  slope_s3;
    logic [1:0]  fraction_s3;
    logic [7:0]  ramp;
    logic [10:0] sum;
    logic [9:0]  ramp_high;
    logic [6:0]  low_carry;
    logic [10:0] high_carry;
    logic        below;
    logic        above;

    // table halves, the idle one open to the builder
    fre_ram_sp256x64 u_half0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce    (table_wen[0] | (valid & ~read_half)),
        .we    (table_wen[0]),
        .addr  (table_wen[0] ? table_addr : y[11:4]),
        .wdata (table_wdata),
        .rdata (word0)
    );

    fre_ram_sp256x64 u_half1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce    (table_wen[1] | (valid & read_half)),
        .we    (table_wen[1]),
        .addr  (table_wen[1] ? table_addr : y[11:4]),
        .wdata (table_wdata),
        .rdata (word1)
    );

    always_ff @(posedge clk) begin
        half_s2 <= read_half;
        low_s2 <= y[3:0];
    end

    // entry select
    assign word = half_s2 ? word1 : word0;
    assign entry = word[16*low_s2[3:2]+:16];

    always_ff @(posedge clk) begin
        code_s3 <= entry[9:0];
        slope_s3 <= entry[15:10];
        fraction_s3 <= low_s2[1:0];
    end

    // interpolate and clip
    assign ramp = 8'(slope_s3 * fraction_s3) + 8'd2;
    assign sum = {1'b0, code_s3} + {5'd0, ramp[7:2]};

    // the clip conditions are carries formed beside the sum from the stage registers, not
    // compares of the sum, so only the select follows the adder. ramp_high is the ramp with 83
    // added above its fraction, and code plus it carries out of 10 bits when the sum is above 940.
    assign ramp_high = 10'(slope_s3 * fraction_s3) + 10'd334;
    assign low_carry = {1'b0, code_s3[5:0]} + {1'b0, ramp[7:2]};
    assign high_carry = {1'b0, code_s3} + {3'd0, ramp_high[9:2]};
    assign below = code_s3[9:6] == 4'd0 && !low_carry[6];
    assign above = high_carry[10];

    always_ff @(posedge clk) begin
        bl_y <= below ? 10'd64 : above ? 10'd940 : sum[9:0];
    end

endmodule
