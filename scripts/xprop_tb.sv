`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_REG_CYCLES = 8;
  localparam int STARTUP_CYCLES = 400;
  localparam int LINE_BEATS = 16;
  localparam int DRAIN_CYCLES = 300;
  localparam int ACK_CYCLES = 12;

  logic pix_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic s_hdr_tvalid = 1'b0;
  logic s_hdr_tuser = 1'b0;
  logic s_hdr_tlast = 1'b0;
  logic [47:0] s_hdr_tdata = '0;
  wire m_bl_tvalid;
  wire m_bl_tuser;
  wire m_bl_tlast;
  wire [39:0] m_bl_tdata;
  wire m_el_tvalid;
  wire m_el_tuser;
  wire m_el_tlast;
  wire [31:0] m_el_tdata;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  jorhat_fre dut (
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .s_hdr_tvalid (s_hdr_tvalid),
    .s_hdr_tuser  (s_hdr_tuser),
    .s_hdr_tlast  (s_hdr_tlast),
    .s_hdr_tdata  (s_hdr_tdata),
    .m_bl_tvalid  (m_bl_tvalid),
    .m_bl_tuser   (m_bl_tuser),
    .m_bl_tlast   (m_bl_tlast),
    .m_bl_tdata   (m_bl_tdata),
    .m_el_tvalid  (m_el_tvalid),
    .m_el_tuser   (m_el_tuser),
    .m_el_tlast   (m_el_tlast),
    .m_el_tdata   (m_el_tdata),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // clocks at their functional periods
  always begin
    #0.470 pix_clk = 1'b1;
    #0.471 pix_clk = 1'b0;
  end

  always #2.0 reg_clk = ~reg_clk;

  // unknown cycles of each output, counted from the release of its domain's reset
  localparam int OUTPUTS = 10;
  string names [OUTPUTS] = '{"m_bl_tvalid", "m_bl_tuser", "m_bl_tlast", "m_el_tvalid", "m_el_tuser",
                             "m_el_tlast", "reg_ack", "m_bl_tdata", "m_el_tdata", "reg_rdata"};
  int unknown [OUTPUTS];
  real first_ns [OUTPUTS];
  bit pix_checking = 1'b0;
  bit reg_checking = 1'b0;
  int pix_cycles = 0;
  int reg_cycles = 0;
  int bl_beats = 0;
  int el_beats = 0;
  int in_beats = 0;
  int problems = 0;

  function automatic void note(input int output_index, input logic [63:0] value);
    if ($isunknown(value)) begin
      if (unknown[output_index] == 0) begin
        first_ns[output_index] = $realtime;
      end
      unknown[output_index]++;
    end
  endfunction

  // outputs as presented in the cycle that this edge ends
  always @(posedge pix_clk) begin
    if (pix_checking) begin
      pix_cycles++;
      note(0, m_bl_tvalid);
      note(1, m_bl_tuser);
      note(2, m_bl_tlast);
      note(3, m_el_tvalid);
      note(4, m_el_tuser);
      note(5, m_el_tlast);
      note(7, m_bl_tdata);
      note(8, m_el_tdata);
      bl_beats += m_bl_tvalid === 1'b1;
      el_beats += m_el_tvalid === 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_checking) begin
      reg_cycles++;
      note(6, reg_ack);
      note(9, reg_rdata);
    end
  end

  task automatic problem(input string text);
    $display("PROBLEM %s", text);
    problems++;
  endtask

  // register port, one access at a time
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_CYCLES);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      problem($sformatf("no acknowledge for address %02h", address));
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_wdata = '0;
    @(negedge reg_clk);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  // staging values equal to the shadow reset values
  function automatic logic [31:0] staging_value(input logic [7:0] address);
    case (address)
      8'h04: return 32'd4320;
      8'h06, 8'h07: return 32'd4096;
      8'h2a, 8'h33: return 32'd16384;
      8'h38, 8'h39, 8'h3a: return 32'h8010_0000;
      default: begin
        if (address >= 8'h08 && address <= 8'h0e) begin
          return 32'd128 * (address - 8'h07);
        end
        if (address >= 8'h18 && address <= 8'h1f) begin
          return 32'd16384;
        end
        return 32'd0;
      end
    endcase
  endfunction

  task automatic send_line(input bit first);
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      @(negedge pix_clk);
      s_hdr_tvalid = 1'b1;
      s_hdr_tuser = first && beat == 0;
      s_hdr_tlast = beat == LINE_BEATS - 1;
      s_hdr_tdata = 48'({$urandom, $urandom});
      in_beats++;
    end
    @(negedge pix_clk);
    s_hdr_tvalid = 1'b0;
    s_hdr_tuser = 1'b0;
    s_hdr_tlast = 1'b0;
    s_hdr_tdata = '0;
  endtask

  initial begin
    logic [31:0] value;
    int seed;
    seed = 7;
    void'($urandom(seed));
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
    end

    // both resets from power-up, longer than three cycles of either clock
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    reg_checking = 1'b1;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    @(posedge pix_clk);
    pix_checking = 1'b1;

    // idle through the start-up sequence
    repeat (STARTUP_CYCLES) @(posedge pix_clk);

    // every staging register, a commit, and reads of what is defined
    read(8'h02, value);
    if (value !== 32'h212) begin
      problem($sformatf("INFO reads %h", value));
    end
    for (int address = 8'h04; address <= 8'h3a; address++) begin
      if (address != 8'h0f) begin
        write(address, staging_value(address));
      end
    end
    read(8'h04, value);
    if (value !== 32'd4320) begin
      problem($sformatf("FRAME_HEIGHT reads %h", value));
    end
    write(8'h00, 32'd1);
    for (int poll = 0; poll < 40; poll++) begin
      read(8'h01, value);
      if (value[0] === 1'b0) begin
        break;
      end
    end
    if (value[0] !== 1'b0) begin
      problem($sformatf("BUSY still set, STATUS reads %h", value));
    end
    read(8'h01, value);

    // an even and an odd line
    @(negedge pix_clk);
    send_line(1'b1);
    repeat (8) @(negedge pix_clk);
    send_line(1'b0);
    repeat (DRAIN_CYCLES) @(posedge pix_clk);

    if (bl_beats != in_beats || el_beats != in_beats) begin
      problem($sformatf("%0d beats in, %0d and %0d out", in_beats, bl_beats, el_beats));
    end
    $display("CYCLES pix %0d reg %0d", pix_cycles, reg_cycles);
    $display("BEATS in %0d bl %0d el %0d", in_beats, bl_beats, el_beats);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s %s %0d %0.3f", index < 7 ? "control" : "data", names[index], unknown[index],
               unknown[index] ? first_ns[index] : -1.0);
    end
    $display("XPROP DONE %0d", problems);
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("PROBLEM watchdog at %0t", $time);
    $finish;
  end

endmodule
