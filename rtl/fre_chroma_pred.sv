module fre_chroma_pred (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [9:0]   in_y,
    input  logic [9:0]   in_cb,
    input  logic [9:0]   in_cr,
    input  logic [23:0]  cb_c0,
    input  logic [111:0] cb_coef,
    input  logic [23:0]  cr_c0,
    input  logic [111:0] cr_coef,
    output logic         out_valid,
    output logic         out_phase,
    output logic [11:0]  out_pred
);

    localparam int WIDTH = 29;
    localparam int M = 16;
    localparam int DIGITS = 6;
    localparam int ROWS = 7 * DIGITS;
    localparam int PARTS = 6;

    logic [13:6]  valid;
    logic [13:10] phase;
    logic         bank_select;
    logic         pipe_enable;
    logic         gclk;
    logic         term_clk;

    // valid and phase pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
            phase <= '0;
            bank_select <= 1'b0;
        end else begin
            valid[6] <= in_valid;
            valid[9:7] <= valid[8:6];
            bank_select <= valid[9];
            valid[10] <= valid[9] | bank_select;
            phase[10] <= bank_select;
            valid[13:11] <= valid[12:10];
            phase[13:11] <= phase[12:10];
        end
    end

    assign out_valid = valid[13];
    assign out_phase = phase[13];

    // clock gates
    assign pipe_enable = in_valid | (|valid[12:6]) | bank_select;

    fre_icg u_icg (
        .clk     (clk),
        .en      (pipe_enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // the terms stay at stage 9 for both cycles of the pair
    fre_icg u_icg_terms (
        .clk     (clk),
        .en      (valid[8]),
        .scan_en (scan_en),
        .gclk    (term_clk)
    );

    // term registers
    localparam int TERMS = 4;
    localparam int TERM_M = 11;
    localparam int TERM_WIDTH = 20;
    localparam int TERM_SPANS = 5;

    logic [9:0]                      s6_y;
    logic [9:0]                      s6_cb;
    logic [9:0]                      s6_cr;
    logic [2:0][1:0][TERM_WIDTH-1:0] s6_term_pair;
    logic [9:0]                      s7_y;
    logic [9:0]                      s7_cb;
    logic [9:0]                      s7_cr;
    logic [9:0]                      s7_t4;
    logic [9:0]                      s7_t5;
    logic [9:0]                      s7_t6;
    logic [9:0]                      s8_y;
    logic [9:0]                      s8_cb;
    logic [9:0]                      s8_cr;
    logic [9:0]                      s8_t4;
    logic [9:0]                      s8_t5;
    logic [9:0]                      s8_t6;
    logic [1:0][TERM_WIDTH-1:0]      s8_t7_pair;
    logic [7:1][9:0]                 s9_term;

    // stage 6: Booth rows of t4, t5 and t6, stage 8: the same for t7
    logic [TERMS-1:0][9:0]                 term_a;
    logic [TERMS-1:0][9:0]                 term_b;
    logic [TERMS-1:0][1:0][TERM_WIDTH-1:0] term_pair;

    assign term_a[0] = in_cb;
    assign term_b[0] = in_y;
    assign term_a[1] = in_cr;
    assign term_b[1] = in_y;
    assign term_a[2] = in_cr;
    assign term_b[2] = in_cb;
    assign term_a[3] = s7_cr;
    assign term_b[3] = s7_t4;

    // term products (a * b) >> 10 of 10-bit operands, Booth rows of a with
    // the radix-4 digits of b to a carry-save pair in one stage, resolved by a
    // Kogge-Stone add in the next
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

    for (genvar t = 0; t < TERMS; t++) begin : term
        logic [TERM_M:0]                   single;
        logic [TERM_M:0]                   double;
        logic [12:0]                       padded;
        logic [DIGITS-1:0]                 neg;
        logic [DIGITS-1:0]                 one;
        logic [DIGITS-1:0]                 two;
        logic [DIGITS-1:0][TERM_M:0]       partial;
        logic [DIGITS-1:0][TERM_WIDTH-1:0] partial_rows;

        assign single = {2'b00, term_a[t]};
        assign double = {1'b0, term_a[t], 1'b0};
        assign padded = {2'b00, term_b[t], 1'b0};

        for (genvar j = 0; j < DIGITS; j++) begin : digit
            assign neg[j] = padded[2*j+2] & ~(padded[2*j+1] & padded[2*j]);
            assign one[j] = padded[2*j+1] ^ padded[2*j];
            assign two[j] = padded[2*j+2] ? ~(padded[2*j+1] | padded[2*j]) : padded[2*j+1] & padded[2*j];
            assign partial[j] = (({(TERM_M+1){one[j]}} & single) | ({(TERM_M+1){two[j]}} & double)) ^ {(TERM_M+1){neg[j]}};
        end

        assign partial_rows[0] = TERM_WIDTH'({~partial[0][TERM_M], partial[0][TERM_M], partial[0][TERM_M], partial[0][TERM_M-1:0]}) | TERM_BIAS_HIGH;

        for (genvar j = 1; j < DIGITS; j++) begin : row
            assign partial_rows[j] = (TERM_WIDTH'({~partial[j][TERM_M], partial[j][TERM_M-1:0]}) << (2 * j))
                                   | (TERM_WIDTH'(neg[j-1]) << (2 * j - 2));
        end

        fre_carry_save #(
            .ROWS  (DIGITS),
            .LEFT  (2),
            .WIDTH (TERM_WIDTH)
        ) u_rows (
            .rows_in  (partial_rows),
            .rows_out (term_pair[t])
        );
    end

    always_ff @(posedge gclk) begin
        s6_y <= in_y;
        s6_cb <= in_cb;
        s6_cr <= in_cr;
        s6_term_pair <= term_pair[2:0];
    end

    // stage 7: t4, t5 and t6 resolved, stage 9: t7
    logic [TERMS-1:0][1:0][TERM_WIDTH-1:0] add_pair;
    logic [TERMS-1:0][9:0]                 term_product;

    assign add_pair[2:0] = s6_term_pair;
    assign add_pair[3] = s8_t7_pair;

    // Kogge-Stone carry network, the low half only gives its carry
    for (genvar t = 0; t < TERMS; t++) begin : term_add
        logic [TERM_SPANS:0][TERM_WIDTH-1:0]   group_generate;
        logic [TERM_SPANS-1:0][TERM_WIDTH-1:0] group_propagate;
        logic [TERM_WIDTH-1:0]                 total;

        assign group_generate[0] = add_pair[t][0] & add_pair[t][1];
        assign group_propagate[0] = add_pair[t][0] ^ add_pair[t][1];

        for (genvar l = 0; l < TERM_SPANS; l++) begin : span
            for (genvar i = 0; i < TERM_WIDTH; i++) begin : position
                if (i >= (1 << l)) begin : merge
                    assign group_generate[l+1][i] = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][i-(1<<l)]);
                end else begin : hold
                    assign group_generate[l+1][i] = group_generate[l][i];
                end

                if (l < TERM_SPANS - 1) begin : next
                    if (i >= (1 << l)) begin : merge
                        assign group_propagate[l+1][i] = group_propagate[l][i] & group_propagate[l][i-(1<<l)];
                    end else begin : hold
                        assign group_propagate[l+1][i] = group_propagate[l][i];
                    end
                end
            end
        end

        assign total = group_propagate[0] ^ {group_generate[TERM_SPANS][TERM_WIDTH-2:0], 1'b0};
        assign term_product[t] = total[19:10];
    end

    always_ff @(posedge gclk) begin
        s7_y <= s6_y;
        s7_cb <= s6_cb;
        s7_cr <= s6_cr;
        s7_t4 <= term_product[0];
        s7_t5 <= term_product[1];
        s7_t6 <= term_product[2];
    end

    always_ff @(posedge gclk) begin
        s8_y <= s7_y;
        s8_cb <= s7_cb;
        s8_cr <= s7_cr;
        s8_t4 <= s7_t4;
        s8_t5 <= s7_t5;
        s8_t6 <= s7_t6;
        s8_t7_pair <= term_pair[3];
    end

    always_ff @(posedge term_clk) begin
        s9_term[1] <= s8_y;
        s9_term[2] <= s8_cb;
        s9_term[3] <= s8_cr;
        s9_term[4] <= s8_t4;
        s9_term[5] <= s8_t5;
        s9_term[6] <= s8_t6;
        s9_term[7] <= term_product[3];
    end

    // stage 10: Booth rows of the seven coefficient products, carry-save to six rows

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

    logic [ROWS-1:0][WIDTH-1:0]  product_rows;
    logic [PARTS-1:0][WIDTH-1:0] product_parts;
    logic [PARTS-1:0][WIDTH-1:0] s10_parts;

    for (genvar k = 1; k <= 7; k++) begin : product
        logic [M-1:0]           coefficient;
        logic [M:0]             single;
        logic [M:0]             double;
        logic [12:0]            padded;
        logic [DIGITS-1:0]      neg;
        logic [DIGITS-1:0]      one;
        logic [DIGITS-1:0]      two;
        logic [DIGITS-1:0][M:0] partial;

        // bank select
        assign coefficient = bank_select ? cr_coef[16*k-1 -: 16] : cb_coef[16*k-1 -: 16];
        assign single = {coefficient[M-1], coefficient};
        assign double = {coefficient, 1'b0};

        // radix-4 Booth recoding of the term (Análisis de arquitecturas de multiplicadores digitales y su implementación en FPGA,
        // section 2.6.2), the top digit is 0 or +1
        assign padded = {2'b00, s9_term[k], 1'b0};

        for (genvar j = 0; j < DIGITS; j++) begin : digit
            assign neg[j] = padded[2*j+2] & ~(padded[2*j+1] & padded[2*j]);
            assign one[j] = padded[2*j+1] ^ padded[2*j];
            assign two[j] = padded[2*j+2] ? ~(padded[2*j+1] | padded[2*j]) : padded[2*j+1] & padded[2*j];
            assign partial[j] = (({(M+1){one[j]}} & single) | ({(M+1){two[j]}} & double)) ^ {(M+1){neg[j]}};
        end

        // partial-product rows, the correction bit of a negative digit sits
        // in the free position below the next row
        assign product_rows[DIGITS*(k-1)] = WIDTH'({~partial[0][M], partial[0][M], partial[0][M], partial[0][M-1:0]}) | BIAS_HIGH;

        for (genvar j = 1; j < DIGITS; j++) begin : row
            assign product_rows[DIGITS*(k-1)+j] = (WIDTH'({~partial[j][M], partial[j][M-1:0]}) << (2 * j))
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

    always_ff @(posedge gclk) begin
        s10_parts <= product_parts;
    end

    // stage 11: constant and rounding, carry-save to a pair
    logic [23:0]                 c0;
    logic [PARTS+1:0][WIDTH-1:0] sum_rows;
    logic [1:0][WIDTH-1:0]       sum_pair;
    logic [1:0][WIDTH-1:0]       s11_pair;

    // half of the dropped weight (2048) goes in as a row of its own
    localparam logic [WIDTH-1:0] ROUNDING = WIDTH'(2048);

    assign c0 = phase[10] ? cr_c0 : cb_c0;
    assign sum_rows = {ROUNDING, {{(WIDTH-24){c0[23]}}, c0}, s10_parts};

    fre_carry_save #(
        .ROWS  (PARTS + 2),
        .LEFT  (2),
        .WIDTH (WIDTH)
    ) u_sum (
        .rows_in  (sum_rows),
        .rows_out (sum_pair)
    );

    always_ff @(posedge gclk) begin
        s11_pair <= sum_pair;
    end

    // stage 12: final add, Kogge-Stone carry network
    localparam int SPANS = 5;

    logic [SPANS:0][WIDTH-1:0]   group_generate;
    logic [SPANS-1:0][WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0]            total;
    logic [WIDTH-1:12]           s12_total;

    assign group_generate[0] = s11_pair[0] & s11_pair[1];
    assign group_propagate[0] = s11_pair[0] ^ s11_pair[1];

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

    always_ff @(posedge gclk) begin
        s12_total <= total[WIDTH-1:12];
    end

    // stage 13: clip
    always_ff @(posedge gclk) begin
        if (s12_total[WIDTH-1]) begin
            out_pred <= 12'd0;
        end else if (|s12_total[WIDTH-2:24]) begin
            out_pred <= 12'd4095;
        end else begin
            out_pred <= s12_total[23:12];
        end
    end

endmodule
