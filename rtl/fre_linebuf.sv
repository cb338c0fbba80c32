module fre_linebuf #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,
    input  logic                  s4_valid,
    input  logic                  s4_sof,
    input  logic                  s4_eol,
    input  logic                  s4_odd,
    input  logic [11:0]           s4_beat,
    input  logic [10*LANES-1:0]   s4_bl_y,
    output logic [9:0]            s5_y_avg
);

    localparam int WORDS = 768;
    localparam int LAST_BEAT = 3839;

    // sum of the beat's luma samples
    logic [10:0] sum;

    if (LANES == 2) begin : g_pair
        assign sum = {1'b0, s4_bl_y[9:0]} + {1'b0, s4_bl_y[19:10]};
    end else begin : g_single
        assign sum = {s4_bl_y[9:0], 1'b0};
    end

    // position of the beat, five sums to a word
    logic        line_start;
    logic        next_first_word;
    logic [9:0]  next_word;
    logic [2:0]  next_slot;
    logic        first_beat;
    logic        first_word;
    logic [9:0]  word;
    logic [2:0]  slot;
    logic        word_end;
    logic        even_beat;
    logic        odd_beat;

    assign first_beat = s4_sof || line_start;
    assign first_word = first_beat || next_first_word;
    assign word = first_beat ? 10'd0 : next_word;
    assign slot = first_beat ? 3'd0 : next_slot;
    assign word_end = slot == 3'd4;
    assign even_beat = s4_valid && !s4_odd;
    assign odd_beat = s4_valid && s4_odd;

    always_ff @(posedge clk) begin
        if (rst) begin
            line_start <= 1'b1;
            next_first_word <= 1'b1;
            next_word <= 10'd0;
            next_slot <= 3'd0;
        end else if (s4_valid) begin
            line_start <= s4_eol;
            next_first_word <= first_word && !word_end;
            next_slot <= word_end ? 3'd0 : slot + 3'd1;
            if (word_end && word != 10'(WORDS)) begin
                next_word <= word + 10'd1;
            end else begin
                next_word <= word;
            end
        end
    end

    // packing registers and a copy of word 0 of the even line
    logic        pack_clk;
    logic [10:0] pack [5];
    logic [10:0] first [5];

    fre_icg u_icg_pack (
        .clk     (clk),
        .en      (even_beat),
        .scan_en (scan_en),
        .gclk    (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
        for (int k = 0; k < 5; k++) begin
            if (slot == 3'(k)) begin
                pack[k] <= sum;
            end
            if (slot == 3'(k) && first_word) begin
                first[k] <= sum;
            end
        end
    end

    // length of the last even line, as its last usable beat index
    logic [11:0] above_last;

    always_ff @(posedge clk) begin
        if (even_beat && s4_eol) begin
            above_last <= (s4_beat > 12'(LAST_BEAT)) ? 12'(LAST_BEAT) : s4_beat;
        end
    end

    // a full word, or the rest of a line, is written in the next cycle
    logic        write;
    logic [9:0]  write_word;

    always_ff @(posedge clk) begin
        if (rst) begin
            write <= 1'b0;
        end else begin
            write <= even_beat && (word_end || s4_eol) && word < 10'(WORDS);
        end
    end

    always_ff @(posedge clk) begin
        if (even_beat) begin
            write_word <= word;
        end
    end

    // an odd line reads word 1 at its first beat and word w + 2 at the last
    // beat of word w, one word ahead of its use
    logic        read_issue;
    logic [9:0]  read_target;
    logic        read;
    logic [9:0]  read_word;
    logic        read_return;
    logic [1:0]  read_bank;

    assign read_target = first_beat ? 10'd1 : word + 10'd2;
    assign read_issue = odd_beat && !s4_eol && (first_beat || word_end) && read_target < 10'(WORDS);

    always_ff @(posedge clk) begin
        if (rst) begin
            read <= 1'b0;
            read_return <= 1'b0;
        end else begin
            read <= read_issue;
            read_return <= read;
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            read_word <= read_target;
        end
        read_bank <= read_word[9:8];
    end

    // three macros of 256 words, word w in bank w / 256
    logic [63:0] write_data;
    logic [63:0] read_data [3];

    assign write_data = {9'd0, pack[4], pack[3], pack[2], pack[1], pack[0]};

    logic [2:0] bank_write;
    logic [2:0] bank_read;
    logic [7:0] bank_addr [3];

    for (genvar b = 0; b < 3; b++) begin : g_bank
        assign bank_write[b] = write && write_word[9:8] == 2'(b);
        assign bank_read[b] = read && read_word[9:8] == 2'(b);
        assign bank_addr[b] = bank_write[b] ? write_word[7:0] : read_word[7:0];
    end

    fre_ram_sp256x64 u_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce    (bank_write[0] || bank_read[0]),
        .we    (bank_write[0]),
        .addr  (bank_addr[0]),
        .wdata (write_data),
        .rdata (read_data[0])
    );

    fre_ram_sp256x64 u_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce    (bank_write[1] || bank_read[1]),
        .we    (bank_write[1]),
        .addr  (bank_addr[1]),
        .wdata (write_data),
        .rdata (read_data[1])
    );

    fre_ram_sp256x64 u_bank2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce    (bank_write[2] || bank_read[2]),
        .we    (bank_write[2]),
        .addr  (bank_addr[2]),
        .wdata (write_data),
        .rdata (read_data[2])
    );

    // words of the line above: the current one and the one after it
    logic        read_clk;
    logic        advance;
    logic [54:0] word_above;
    logic [54:0] word_ahead;

    assign advance = odd_beat && word_end;

    fre_icg u_icg_read (
        .clk     (clk),
        .en      (advance || read_return),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (advance) begin
            word_above <= word_ahead;
        end
        if (read_return) begin
            word_ahead <= read_data[read_bank][54:0];
        end
    end

    // 2x2 average
    logic [10:0] above;
    logic        above_valid;

    assign above = first_word ? first[slot] : word_above[11*slot +: 11];
    assign above_valid = s4_beat <= above_last;

    always_ff @(posedge clk) begin
        if (above_valid) begin
            s5_y_avg <= 10'((12'(above) + 12'(sum) + 12'd2) >> 2);
        end else begin
            s5_y_avg <= 10'((sum + 11'd1) >> 1);
        end
    end

endmodule
