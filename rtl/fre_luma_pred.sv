module fre_luma_pred (
    input  logic         clk,
    input  logic [9:0]   in_x,
    input  logic [69:0]  luma_pivot,
    input  logic [191:0] luma_a0,
    input  logic [127:0] luma_a1,
    input  logic [127:0] luma_a2,
    output logic [11:0]  out_pred
);

    localparam int WIDTH = 28;
    localparam int M = 16;
    localparam int DIGITS = 6;
    localparam int ROWS = 2 * DIGITS;
    localparam int PARTS = 4;

    // stage 5: piece index, the number of pivots at or below x
    logic [7:1] above;
    logic [2:0] count;

    for (genvar k = 1; k <= 7; k++) begin : pivot
        assign above[k] = in_x >= luma_pivot[10*k-1 -: 10];
    end

    always_comb begin
        count = '0;
        for (int k = 1; k <= 7; k++) begin
            count = count + 3'(above[k]);
        end
    end

    logic [9:0] s5_x;
    logic [2:0] s5_piece;

    always_ff @(posedge clk) begin
        s5_x <= in_x;
        s5_piece <= count;
    end

    // stage 6: Booth rows of x * x to a carry-save pair
    localparam int TERM_M = 11;
    localparam int TERM_WIDTH = 20;
    localparam int TERM_SPANS = 5;

    function automatic logic [TERM_WIDTH-1:0] term_bias();
        logic [TERM_WIDTH-1:0] total;
        total = '0;
        for (int j = 0; j < DIGITS; j++) begin
            if (TERM_M + 2 * j < TERM_WIDTH) begin
                total = total - (TERM_WIDTH'(1) << (TERM_M + 2 * j));
            end
        end
        return total;
    endfunction

    localparam logic [TERM_WIDTH-1:0] TERM_BIAS_HIGH = term_bias() & ~((TERM_WIDTH'(1) << (TERM_M + 3)) - TERM_WIDTH'(1));

    logic [TERM_M:0]                   square_single;
    logic [TERM_M:0]                   square_double;
    logic [12:0]                       square_padded;
    logic [DIGITS-1:0]                 square_neg;
    logic [DIGITS-1:0]                 square_one;
    logic [DIGITS-1:0]                 square_two;
    logic [DIGITS-1:0][TERM_M:0]       square_partial;
    logic [DIGITS-1:0][TERM_WIDTH-1:0] square_rows;
    logic [1:0][TERM_WIDTH-1:0]        square_pair;

    assign square_single = {2'b00, s5_x};
    assign square_double = {1'b0, s5_x, 1'b0};
    assign square_padded = {2'b00, s5_x, 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : square_digit
        assign square_neg[j] = square_padded[2*j+2] & ~(square_padded[2*j+1] & square_padded[2*j]);
        assign square_one[j] = square_padded[2*j+1] ^ square_padded[2*j];
        assign square_two[j] = square_padded[2*j+2] ? ~(square_padded[2*j+1] | square_padded[2*j]) : square_padded[2*j+1] & square_padded[2*j];
        assign square_partial[j] = (({(TERM_M+1){square_one[j]}} & square_single) | ({(TERM_M+1){square_two[j]}} & square_double))
                                 ^ {(TERM_M+1){square_neg[j]}};
    end

    assign square_rows[0] = TERM_WIDTH'({~square_partial[0][TERM_M], square_partial[0][TERM_M], square_partial[0][TERM_M], square_partial[0][TERM_M-1:0]})
                          | TERM_BIAS_HIGH;

    for (genvar j = 1; j < DIGITS; j++) begin : square_row
        assign square_rows[j] = (TERM_WIDTH'({~square_partial[j][TERM_M], square_partial[j][TERM_M-1:0]}) << (2 * j))
                              | (TERM_WIDTH'(square_neg[j-1]) << (2 * j - 2));
    end

    fre_carry_save #(
        .ROWS  (DIGITS),
        .LEFT  (2),
        .WIDTH (TERM_WIDTH)
    ) u_square (
        .rows_in  (square_rows),
        .rows_out (square_pair)
    );

    // the piece is registered one-hot, so that each select is one register
    logic [7:0]                 piece;
    logic [9:0]                 s6_x;
    logic [1:0][TERM_WIDTH-1:0] s6_square_pair;
    logic [7:0]                 s6_piece;

    for (genvar i = 0; i < 8; i++) begin : decode
        assign piece[i] = s5_piece == 3'(i);
    end

    always_ff @(posedge clk) begin
        s6_x <= s5_x;
        s6_square_pair <= square_pair;
        s6_piece <= piece;
    end

    // stage 7: x2 resolved, Kogge-Stone carry network whose low half only gives its carry
    logic [TERM_SPANS:0][TERM_WIDTH-1:0]   square_generate;
    logic [TERM_SPANS-1:0][TERM_WIDTH-1:0] square_propagate;
    logic [TERM_WIDTH-1:0]                 square_total;
    logic [9:0]                            s7_x;
    logic [9:0]                            s7_x2;
    logic [7:0]                            s7_piece;

    assign square_generate[0] = s6_square_pair[0] & s6_square_pair[1];
    assign square_propagate[0] = s6_square_pair[0] ^ s6_square_pair[1];

    for (genvar l = 0; l < TERM_SPANS; l++) begin : square_span
        for (genvar i = 0; i < TERM_WIDTH; i++) begin : position
            if (i >= (1 << l)) begin : merge
                assign square_generate[l+1][i] = square_generate[l][i] | (square_propagate[l][i] & square_generate[l][i-(1<<l)]);
            end else begin : hold
                assign square_generate[l+1][i] = square_generate[l][i];
            end

            if (l < TERM_SPANS - 1) begin : next
                if (i >= (1 << l)) begin : merge
                    assign square_propagate[l+1][i] = square_propagate[l][i] & square_propagate[l][i-(1<<l)];
                end else begin : hold
                    assign square_propagate[l+1][i] = square_propagate[l][i];
                end
            end
        end
    end

    assign square_total = square_propagate[0] ^ {square_generate[TERM_SPANS][TERM_WIDTH-2:0], 1'b0};

    always_ff @(posedge clk) begin
        s7_x <= s6_x;
        s7_x2 <= square_total[19:10];
        s7_piece <= s6_piece;
    end

    // stage 8: a1 * x and a2 * x2, Booth rows to four carry-save rows

    // coefficients of the piece, selected by the one-hot index register
    logic [15:0] a1;
    logic [15:0] a2;

    always_comb begin
        a1 = '0;
        a2 = '0;
        for (int i = 0; i < 8; i++) begin
            a1 = a1 | (luma_a1[16*i+15 -: 16] & {16{s7_piece[i]}});
            a2 = a2 | (luma_a2[16*i+15 -: 16] & {16{s7_piece[i]}});
        end
    end

    // each Booth row is sign-extended by inverting its sign bit, and the
    // constant that this leaves sits in the free top of row 0 of its product
    function automatic logic [WIDTH-1:0] sign_bias();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int j = 0; j < DIGITS; j++) begin
            total = total - (WIDTH'(1) << (M + 2 * j));
        end
        return total;
    endfunction

    localparam logic [WIDTH-1:0] BIAS_HIGH = sign_bias() & ~((WIDTH'(1) << (M + 3)) - WIDTH'(1));

    logic [1:0][M-1:0]           multiplicand;
    logic [1:0][9:0]             multiplier;
    logic [ROWS-1:0][WIDTH-1:0]  product_rows;
    logic [PARTS-1:0][WIDTH-1:0] product_parts;
    logic [PARTS-1:0][WIDTH-1:0] s8_parts;
    logic [7:0]                  s8_piece;

    assign multiplicand[0] = a1;
    assign multiplier[0] = s7_x;
    assign multiplicand[1] = a2;
    assign multiplier[1] = s7_x2;

    for (genvar k = 0; k < 2; k++) begin : product
        logic [M:0]             single;
        logic [M:0]             double;
        logic [12:0]            padded;
        logic [DIGITS-1:0]      neg;
        logic [DIGITS-1:0]      one;
        logic [DIGITS-1:0]      two;
        logic [DIGITS-1:0][M:0] partial;

        assign single = {multiplicand[k][M-1], multiplicand[k]};
        assign double = {multiplicand[k], 1'b0};

        // radix-4 Booth recoding (Análisis de arquitecturas de multiplicadores digitales y su implementación en FPGA,
        // section 2.6.2), the top digit is 0 or +1
        assign padded = {2'b00, multiplier[k], 1'b0};

        for (genvar j = 0; j < DIGITS; j++) begin : digit
            assign neg[j] = padded[2*j+2] & ~(padded[2*j+1] & padded[2*j]);
            assign one[j] = padded[2*j+1] ^ padded[2*j];
            assign two[j] = padded[2*j+2] ? ~(padded[2*j+1] | padded[2*j]) : padded[2*j+1] & padded[2*j];
            assign partial[j] = (({(M+1){one[j]}} & single) | ({(M+1){two[j]}} & double)) ^ {(M+1){neg[j]}};
        end

        // partial-product rows, the correction bit of a negative digit sits
        // in the free position below the next row
        assign product_rows[DIGITS*k] = WIDTH'({~partial[0][M], partial[0][M], partial[0][M], partial[0][M-1:0]}) | BIAS_HIGH;

        for (genvar j = 1; j < DIGITS; j++) begin : row
            assign product_rows[DIGITS*k+j] = (WIDTH'({~partial[j][M], partial[j][M-1:0]}) << (2 * j))
                                            | (WIDTH'(neg[j-1]) << (2 * j - 2));
        end
    end

    // carry-save reduction of the partial products (Análisis de arquitecturas de multiplicadores digitales y su implementación en FPGA,
    // section 3.1). The rows stay in carry-save form across the stage
    // boundaries, because a carry-save row cannot be truncated exactly.
    fre_carry_save #(
        .ROWS  (ROWS),
        .LEFT  (PARTS),
        .WIDTH (WIDTH)
    ) u_products (
        .rows_in  (product_rows),
        .rows_out (product_parts)
    );

    always_ff @(posedge clk) begin
        s8_parts <= product_parts;
        s8_piece <= s7_piece;
    end

    // stage 9: a0 and rounding, carry-save to a pair
    logic [23:0]                 a0;
    logic [PARTS+1:0][WIDTH-1:0] sum_rows;
    logic [1:0][WIDTH-1:0]       sum_pair;
    logic [1:0][WIDTH-1:0]       s9_pair;

    always_comb begin
        a0 = '0;
        for (int i = 0; i < 8; i++) begin
            a0 = a0 | (luma_a0[24*i+23 -: 24] & {24{s8_piece[i]}});
        end
    end

    // half of the dropped weight (2048) goes in as a row of its own
    localparam logic [WIDTH-1:0] ROUNDING = WIDTH'(2048);

    assign sum_rows = {ROUNDING, {{(WIDTH-24){a0[23]}}, a0}, s8_parts};

    fre_carry_save #(
        .ROWS  (PARTS + 2),
        .LEFT  (2),
        .WIDTH (WIDTH)
    ) u_sum (
        .rows_in  (sum_rows),
        .rows_out (sum_pair)
    );

    always_ff @(posedge clk) begin
        s9_pair <= sum_pair;
    end

    // stage 10: final add, Kogge-Stone carry network
    localparam int SPANS = 5;

    logic [SPANS:0][WIDTH-1:0]   group_generate;
    logic [SPANS-1:0][WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0]            total;
    logic [WIDTH-1:12]           s10_total;

    assign group_generate[0] = s9_pair[0] & s9_pair[1];
    assign group_propagate[0] = s9_pair[0] ^ s9_pair[1];

    for (genvar l = 0; l < SPANS; l++) begin : span
        for (genvar i = 0; i < WIDTH; i++) begin : position
            if (i >= (1 << l)) begin : merge
                assign group_generate[l+1][i] = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][i-(1<<l)]);
            end else begin : hold
                assign group_generate[l+1][i] = group_generate[l][i];
            end

            if (l < SPANS - 1) begin : next
                if (i >= (1 << l)) begin : merge
                    assign group_propagate[l+1][i] = group_propagate[l][i] & group_propagate[l][i-(1<<l)];
                end else begin : hold
                    assign group_propagate[l+1][i] = group_propagate[l][i];
                end
            end
        end
    end

    assign total = group_propagate[0] ^ {group_generate[SPANS][WIDTH-2:0], 1'b0};

    always_ff @(posedge clk) begin
        s10_total <= total[WIDTH-1:12];
    end

    // stage 11: clip, stages 12 and 13: held
    logic [11:0] s11_pred;
    logic [11:0] s12_pred;

    always_ff @(posedge clk) begin
        if (s10_total[WIDTH-1]) begin
            s11_pred <= 12'd0;
        end else if (|s10_total[WIDTH-2:24]) begin
            s11_pred <= 12'd4095;
        end else begin
            s11_pred <= s10_total[23:12];
        end
    end

    always_ff @(posedge clk) begin
        s12_pred <= s11_pred;
        out_pred <= s12_pred;
    end

endmodule
