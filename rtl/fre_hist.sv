module fre_hist (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst,
    input  logic        count,
    input  logic [7:0]  bin,
    input  logic        fetch_en,
    input  logic [6:0]  fetch_addr,
    input  logic        clear_en,
    input  logic [6:0]  clear_addr,
    output logic [63:0] rdata
);

    logic        read_s2;
    logic        count_s2;
    logic        count_s3;
    logic [7:0]  bin_s2;
    logic [7:0]  bin_s3;
    logic        take_recent;
    logic        take_older;
    logic        recent_valid;
    logic [6:0]  recent_addr;
    logic [63:0] recent_word;
    logic [63:0] older_word;
    logic [63:0] previous;
    logic [31:0] low_updated;
    logic [31:0] high_updated;
    logic [63:0] written;
    logic [63:0] ram_rdata;
    logic        ren;
    logic [6:0]  raddr;
    logic        wen;
    logic [6:0]  waddr;
    logic [63:0] wdata;

    // A bin holds its count in three parts with deferred carries, so that an increment
    // has no carry chain longer than 11 bits:
    // count = [10:0] + ([21:11] + [30]) * 2**11 + ([29:22] + [31]) * 2**22.
    // A carry set by one increment is added in by the bin's next increment.
    function automatic logic [31:0] bump(input logic [31:0] field);
        logic [31:0] next;
        next[10:0] = field[10:0] + 11'd1;
        next[21:11] = field[21:11] + 11'(field[30]);
        next[29:22] = field[29:22] + 8'(field[31]);
        next[30] = &field[10:0];
        next[31] = field[30] & (&field[21:11]);
        return next;
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            read_s2 <= 1'b0;
            count_s2 <= 1'b0;
            count_s3 <= 1'b0;
            recent_valid <= 1'b0;
            take_recent <= 1'b0;
            take_older <= 1'b0;
        end else begin
            read_s2 <= ren;
            count_s2 <= count;
            count_s3 <= count_s2;
            recent_valid <= count_s3;
            take_recent <= count_s2 && count_s3 && bin_s3[7:1] == bin_s2[7:1];
            take_older <= count_s2 && recent_valid && recent_addr == bin_s2[7:1];
        end
    end

    always_ff @(posedge clk) begin
        bin_s2 <= bin;
        bin_s3 <= bin_s2;
        recent_addr <= bin_s3[7:1];
        recent_word <= written;
        older_word <= recent_word;
    end

    // the macro output is registered before the increment
    always_ff @(posedge clk) begin
        if (read_s2)
            rdata <= ram_rdata;
    end

    // read-modify-write of one bin, written back as a whole word
    // The word in rdata was read two edges before the write of this beat, so it misses
    // the writes of the two beats ahead of it. A beat in the same word takes the newer
    // of those words instead of the stored one. The choice is made a cycle early.
    always_comb begin
        if (take_recent)
            previous = recent_word;
        else if (take_older)
            previous = older_word;
        else
            previous = rdata;
    end

    assign low_updated = bump(previous[31:0]);
    assign high_updated = bump(previous[63:32]);
    assign written = bin_s3[0] ? {high_updated, previous[31:0]} : {previous[63:32], low_updated};

    // builder and clearing access share the ports with counting
    assign ren = count | fetch_en;
    assign raddr = fetch_en ? fetch_addr : bin[7:1];
    assign wen = count_s3 | clear_en;
    assign waddr = clear_en ? clear_addr : bin_s3[7:1];
    assign wdata = clear_en ? 64'd0 : written;

    // The mask stays open: a single mask net would have to reach 32 macro pins.
    fre_ram_2p128x64 u_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .ren   (ren),
        .raddr (raddr),
        .rdata (ram_rdata),
        .wen   (wen),
        .waddr (waddr),
        .wdata (wdata),
        .wmask ({64{1'b1}})
    );

endmodule
