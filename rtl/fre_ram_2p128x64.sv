module fre_ram_2p128x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ren,
    input  logic [6:0]  raddr,
    output logic [63:0] rdata,
    input  logic        wen,
    input  logic [6:0]  waddr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask
);

    // Each port's clock runs only in cycles that use the port. A port's idle cycle writes nothing
    // or keeps the last read word, so a stopped clock changes no output; the macro's view charges
    // each clock pin at every edge whatever the enables are.
    logic read_clk;
    logic write_clk;

    fre_icg u_icg_read (
        .clk     (clk),
        .en      (ren),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    fre_icg u_icg_write (
        .clk     (clk),
        .en      (wen),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    fakeregfile_128x64 u_mem (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
    );

endmodule
