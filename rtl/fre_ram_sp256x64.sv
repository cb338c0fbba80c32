module fre_ram_sp256x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    // The macro's clock runs only in cycles that access it. An idle cycle of the macro writes
    // nothing and keeps the last read word, so a stopped clock changes no output; the macro's
    // view charges its clock pin at every edge whatever ce_in is.
    logic mem_clk;

    fre_icg u_icg (
        .clk     (clk),
        .en      (ce),
        .scan_en (scan_en),
        .gclk    (mem_clk)
    );

    fakeram_256x64 u_mem (
        .clk     (mem_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
