module fre_chroma_gain (
    input  logic        clk,
    input  logic [11:0] sample,
    input  logic [15:0] gain,
    input  logic [9:0]  offset,
    output logic [9:0]  scaled
);

    logic [12:0][29:0] rows;
    logic [1:0][29:0]  pair;
    logic [29:0]       sum_s2;
    logic [29:0]       carry_s2;
    logic [29:0]       total;
    logic [15:0]       level_s3;

    // (sample - 2048) * gain as a signed by unsigned product, sign row inverted
    for (genvar row = 0; row < 11; row++) begin : g_row
        assign rows[row] = sample[row] ? 30'(gain) << row : 30'd0;
    end

    assign rows[11] = sample[11] ? 30'd0 : ~(30'(gain) << 11);

    // 512 + offset, the rounding half and the sign row's +1 share one row
    assign rows[12] = {6'd0, ~offset[9], offset[8:0], 1'b1, 12'd0, ~sample[11]};

    fre_carry_save #(
        .ROWS  (13),
        .LEFT  (2),
        .WIDTH (30)
    ) u_rows (
        .rows_in  (rows),
        .rows_out (pair)
    );

    always_ff @(posedge clk) begin
        sum_s2 <= pair[0];
        carry_s2 <= pair[1];
    end

    assign total = sum_s2 + carry_s2;

    always_ff @(posedge clk) begin
        level_s3 <= total[29:14];
    end

    // clip
    always_ff @(posedge clk) begin
        if (level_s3[15] || level_s3[14:6] == 9'd0)
            scaled <= 10'd64;
        else if (level_s3[14:10] != 5'd0 || level_s3[9:6] == 4'hf)
            scaled <= 10'd960;
        else
            scaled <= level_s3[9:0];
    end

endmodule
