`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 8192;
  localparam real HALF_PERIOD_NS = 5.0;

  logic pix_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // shift mode: resets inactive, functional inputs held at 0
  jorhat_fre dut (
    .pix_clk      (pix_clk),
    .pix_rst_n    (1'b1),
    .reg_clk      (reg_clk),
    .reg_rst_n    (1'b1),
    .s_hdr_tvalid (1'b0),
    .s_hdr_tuser  (1'b0),
    .s_hdr_tlast  (1'b0),
    .s_hdr_tdata  (48'd0),
    .m_bl_tvalid  (),
    .m_bl_tuser   (),
    .m_bl_tlast   (),
    .m_bl_tdata   (),
    .m_el_tvalid  (),
    .m_el_tuser   (),
    .m_el_tlast   (),
    .m_el_tdata   (),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (8'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // per chain: length in flops, inversion parity, clock (0 pix_clk, 1 reg_clk), pattern bits
  logic [31:0] table_mem [0:4*CHAINS-1];
  logic pattern [0:CHAINS*MAX_BITS-1];

  int length [CHAINS];
  int parity [CHAINS];
  int clock_of [CHAINS];
  int bits [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];

  task automatic shift(input int clock);
    int cycles;
    logic expected;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock_of[chain] == clock && bits[chain] > cycles) begin
        cycles = bits[chain];
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of[chain] == clock) begin
          scan_in[chain] = cycle < bits[chain] ? pattern[chain * MAX_BITS + cycle] : 1'b0;
        end
      end
      #(HALF_PERIOD_NS);
      if (clock == 0) begin
        pix_clk = 1'b1;
      end else begin
        reg_clk = 1'b1;
      end
      #(HALF_PERIOD_NS);

      // after edge n the last flop holds the bit driven before edge n - length + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of[chain] == clock && cycle >= length[chain] - 1 && cycle < bits[chain]) begin
          expected = pattern[chain * MAX_BITS + cycle - length[chain] + 1] ^ (parity[chain] % 2 == 1);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
              unknown[chain]++;
            end
          end
        end
      end
      pix_clk = 1'b0;
      reg_clk = 1'b0;
    end
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("dir=%s", folder)) begin
      $display("SCAN ERROR no +dir");
      $finish;
    end
    for (int index = 0; index < 4 * CHAINS; index++) begin
      table_mem[index] = 'x;
    end
    $readmemh({folder, "/chains.mem"}, table_mem);
    $readmemb({folder, "/patterns.mem"}, pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_mem[4 * chain]) || $isunknown(table_mem[4 * chain + 3])) begin
        $display("SCAN ERROR chain %0d missing from chains.mem", chain);
        $finish;
      end
      length[chain] = table_mem[4 * chain];
      parity[chain] = table_mem[4 * chain + 1];
      clock_of[chain] = table_mem[4 * chain + 2];
      bits[chain] = table_mem[4 * chain + 3];
      checked[chain] = 0;
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end

    // each clock alone, so that a chain that runs on the other clock falls behind
    shift(0);
    shift(1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d checked %0d errors %0d unknown %0d first %0d",
               chain, checked[chain], errors[chain], unknown[chain], first_error[chain]);
    end
    $display("SCAN DONE %0t", $time);
    $finish;
  end

endmodule
