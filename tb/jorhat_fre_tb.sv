`timescale 1ns/1ps

module jorhat_fre_tb;

  localparam int LATENCY = 18;
  localparam int DEPTH = 65536;
  localparam int OP_DEPTH = 1024;
  localparam int REG_BOOT_EDGES = 6;
  localparam int REG_START_EDGES = 12;

  // pixel word fields
  localparam int VALID = 0;
  localparam int SOF = 1;
  localparam int EOL = 2;
  localparam int PIX_RESET = 3;
  localparam int REG_RESET = 4;
  localparam int DONT_CARE = 5;
  localparam int EXPECT = 6;
  localparam int ALTERNATIVE = 7;
  localparam int WINDOW = 8;
  localparam int HOLD = 9;

  // register op kinds
  localparam int OP_END = 0;
  localparam int OP_WAIT_PIX = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_WAIT_RESET = 4;

  logic pix_clk = 1'b0;
  logic pix_slot = 1'b0;
  logic pix_hold = 1'b0;
  logic reg_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic reg_rst_n;
  logic reg_boot = 1'b0;
  logic reg_reset_hold = 1'b0;

  logic s_hdr_tvalid = 1'b0;
  logic s_hdr_tuser = 1'b0;
  logic s_hdr_tlast = 1'b0;
  logic [47:0] s_hdr_tdata = '0;
  logic m_bl_tvalid;
  logic m_bl_tuser;
  logic m_bl_tlast;
  logic [39:0] m_bl_tdata;
  logic m_el_tvalid;
  logic m_el_tuser;
  logic m_el_tlast;
  logic [31:0] m_el_tdata;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  assign reg_rst_n = reg_boot && !reg_reset_hold;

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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic [131:0] pix_mem [0:DEPTH-1];
  logic [71:0] alt_mem [0:DEPTH-1];
  logic [127:0] op_mem [0:OP_DEPTH-1];
  logic [31:0] meta_mem [0:7];

  string test = "workload";
  string folder = "";
  real period_ns = 0.941;
  int period_ps = 941;
  int max_errors = 1;
  int cycles = 0;
  int pix_start_ps = 0;
  int watchdog_ns = 0;
  bit workload = 1'b0;
  bit loaded = 1'b0;
  bit pix_done = 1'b0;
  bit reg_done = 1'b0;
  int pix_now = 0;

  int errors = 0;
  bit finished = 1'b0;
  string first_what = "";
  longint first_index = 0;
  logic [63:0] first_expected = '0;
  logic [63:0] first_got = '0;

  // figures
  int in_first_sof = -1;
  int out_first_sof = -1;
  longint line_beats = 0;
  longint line_start = -1;
  longint active_beats = 0;
  longint active_cycles = 0;
  bit window_seen = 1'b0;
  real window_from_ns = 0.0;
  real window_to_ns = 0.0;

  // fields that carry no meaning are driven with junk
  logic [63:0] pix_junk = 64'h9e37_79b9_7f4a_7c15;
  logic [63:0] reg_junk = 64'hd1b5_4a32_d192_ed03;

  function automatic logic [63:0] next_junk(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // alternative coefficient set, judged over a whole region
  bit region_main = 1'b1;
  bit region_alt = 1'b1;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("FIGURE cycles %0d", cycles);
      if (workload) begin
        if (active_cycles > 0) begin
          $display("FIGURE pixels_per_cycle %0.3f", 2.0 * active_beats / active_cycles);
        end
        if (in_first_sof >= 0 && out_first_sof >= 0) begin
          $display("FIGURE latency_cycles %0d", out_first_sof - in_first_sof);
        end
        if (window_seen) begin
          $display("FIGURE odd_from_ns %0.3f", window_from_ns);
          $display("FIGURE odd_to_ns %0.3f", window_to_ns);
        end
      end
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s %0d: expected %h got %h (%0d mismatches)",
               first_what, first_index, first_expected, first_got, errors);
    end
    $finish;
  endtask

  task automatic fail(input string what, input longint index, input logic [63:0] expected, input logic [63:0] got);
    if (finished) begin
      return;
    end
    if (errors == 0) begin
      first_what = what;
      first_index = index;
      first_expected = expected;
      first_got = got;
    end
    errors++;
    $display("MISMATCH %s %0d: expected %h got %h (%0.3f ns)", what, index, expected, got, $realtime);
    if (errors >= max_errors) begin
      finish_run();
    end
  endtask

  // set-up

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      pix_mem[i] = '0;
      alt_mem[i] = '0;
    end
    for (int i = 0; i < OP_DEPTH; i++) begin
      op_mem[i] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      meta_mem[i] = '0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    period_ps = int'(period_ns * 1000.0);
    folder = {"tests/cases/", test, "/"};
    $readmemh({folder, "meta.hex"}, meta_mem);
    $readmemh({folder, "pix.hex"}, pix_mem);
    $readmemh({folder, "alt.hex"}, alt_mem);
    $readmemh({folder, "ops.hex"}, op_mem);
    cycles = int'(meta_mem[0]);
    pix_start_ps = int'(meta_mem[1]);
    watchdog_ns = int'(meta_mem[2]);
    workload = meta_mem[3][0];
    $display("run %s: %0d pixel cycles, %0d register ops, pix_clk %0d ps", test, cycles, meta_mem[4], period_ps);
    if (cycles <= LATENCY || cycles > DEPTH || watchdog_ns <= 0) begin
      fail("case files of run", 0, 64'(DEPTH), 64'(cycles));
      finish_run();
    end
    loaded = 1'b1;
  end

  initial begin
    wait (loaded);
    #(watchdog_ns * 1.0);
    fail("watchdog at pixel cycle", longint'(pix_now), 64'(cycles), 64'(pix_now));
    finish_run();
  end

  // clocks
  // the bench steps through pixel cycles on pix_slot, which keeps running while
  // pix_clk is held low, so that resets and register ops stay on schedule

  initial begin
    wait (loaded);
    #(pix_start_ps / 1000.0);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      pix_slot = 1'b1;
      pix_clk = !pix_hold;
      #((period_ps / 2) / 1000.0);
      pix_slot = 1'b0;
      pix_clk = 1'b0;
    end
  end

  initial begin
    #1.337;
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  initial begin
    repeat (REG_BOOT_EDGES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_boot = 1'b1;
  end

  // pixel domain

  task automatic drive_pix(input int cycle);
    logic [131:0] word;
    word = cycle < cycles ? pix_mem[cycle] : '0;
    pix_junk = next_junk(pix_junk);
    s_hdr_tvalid = word[VALID];
    s_hdr_tuser = word[VALID] ? word[SOF] : pix_junk[0];
    s_hdr_tlast = word[VALID] ? word[EOL] : pix_junk[1];
    s_hdr_tdata = word[VALID] ? word[59:12] : pix_junk[63:16];
    pix_rst_n = !word[PIX_RESET];
    reg_reset_hold = word[REG_RESET];
    pix_hold = word[HOLD];
  endtask

  task automatic compare(input int cycle, input string what, input logic [63:0] expected, input logic [63:0] got);
    if (expected != got) begin
      fail({what, " in cycle"}, longint'(cycle), expected, got);
    end
  endtask

  task automatic check_fields(input int cycle, input logic [2:0] control, input logic [39:0] bl, input logic [31:0] el);
    compare(cycle, "m_bl_tvalid", 64'(control[0]), 64'(m_bl_tvalid));
    compare(cycle, "m_bl_tuser", 64'(control[1]), 64'(m_bl_tuser));
    compare(cycle, "m_bl_tlast", 64'(control[2]), 64'(m_bl_tlast));
    compare(cycle, "bl y0", 64'(bl[9:0]), 64'(m_bl_tdata[9:0]));
    compare(cycle, "bl y1", 64'(bl[19:10]), 64'(m_bl_tdata[19:10]));
    compare(cycle, "bl cb", 64'(bl[29:20]), 64'(m_bl_tdata[29:20]));
    compare(cycle, "bl cr", 64'(bl[39:30]), 64'(m_bl_tdata[39:30]));
    compare(cycle, "m_el_tvalid", 64'(control[0]), 64'(m_el_tvalid));
    compare(cycle, "m_el_tuser", 64'(control[1]), 64'(m_el_tuser));
    compare(cycle, "m_el_tlast", 64'(control[2]), 64'(m_el_tlast));
    compare(cycle, "el y0", 64'(el[7:0]), 64'(m_el_tdata[7:0]));
    compare(cycle, "el y1", 64'(el[15:8]), 64'(m_el_tdata[15:8]));
    compare(cycle, "el cb", 64'(el[23:16]), 64'(m_el_tdata[23:16]));
    compare(cycle, "el cr", 64'(el[31:24]), 64'(m_el_tdata[31:24]));
  endtask

  task automatic check_pix(input int cycle);
    logic [131:0] now_word;
    logic [131:0] source;
    logic [2:0] control;
    logic [39:0] bl;
    logic [31:0] el;
    logic [77:0] got;
    logic [77:0] main_set;
    logic [77:0] alt_set;
    now_word = pix_mem[cycle];
    source = cycle >= LATENCY ? pix_mem[cycle - LATENCY] : '0;
    control = '0;
    bl = '0;
    el = '0;
    if (source[EXPECT]) begin
      control = {source[EOL], source[SOF], 1'b1};
      bl = source[99:60];
      el = source[131:100];
    end

    if (now_word[WINDOW]) begin
      if (!window_seen) begin
        window_from_ns = $realtime;
      end
      window_seen = 1'b1;
      window_to_ns = $realtime;
    end
    if (now_word[VALID] && now_word[SOF] && now_word[EXPECT] && in_first_sof < 0) begin
      in_first_sof = cycle;
    end
    if (now_word[DONT_CARE]) begin
      return;
    end
    if (m_bl_tvalid && m_bl_tuser && out_first_sof < 0) begin
      out_first_sof = cycle;
    end
    if (m_bl_tvalid) begin
      if (line_start < 0) begin
        line_start = longint'(cycle);
        line_beats = 0;
      end
      line_beats++;
      if (m_bl_tlast) begin
        active_beats += line_beats;
        active_cycles += longint'(cycle) - line_start + 1;
        line_start = -1;
      end
    end

    if (source[EXPECT] && source[ALTERNATIVE]) begin
      got = {m_bl_tvalid, m_bl_tuser, m_bl_tlast, m_bl_tdata, m_el_tvalid, m_el_tuser, m_el_tlast, m_el_tdata};
      main_set = {control[0], control[1], control[2], bl, control[0], control[1], control[2], el};
      alt_set = {control[0], control[1], control[2], alt_mem[cycle - LATENCY][39:0],
                 control[0], control[1], control[2], alt_mem[cycle - LATENCY][71:40]};
      region_main = region_main && got == main_set;
      region_alt = region_alt && got == alt_set;
      if (!region_main && !region_alt) begin
        $display("cycle %0d: output matches neither coefficient set for the whole region", cycle);
        if (got != alt_set) begin
          check_fields(cycle, control, alt_mem[cycle - LATENCY][39:0], alt_mem[cycle - LATENCY][71:40]);
        end
        check_fields(cycle, control, bl, el);
        region_main = 1'b1;
        region_alt = 1'b1;
      end
    end else begin
      if (source[EXPECT]) begin
        region_main = 1'b1;
        region_alt = 1'b1;
      end
      check_fields(cycle, control, bl, el);
    end
  endtask

  initial begin
    wait (loaded);
    drive_pix(0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge pix_slot);
      check_pix(cycle);
      pix_now = cycle + 1;
      @(negedge pix_slot);
      drive_pix(cycle + 1);
    end
    pix_done = 1'b1;
  end

  // register domain

  task automatic reg_tick(input int op);
    @(posedge reg_clk);
    if (!reg_ack && reg_rdata != '0) begin
      fail("reg_rdata without reg_ack near op", longint'(op), 64'(0), 64'(reg_rdata));
    end
    if (reg_ack) begin
      fail("reg_ack with no request due near op", longint'(op), 64'(0), 64'(reg_ack));
    end
  endtask

  task automatic idle_request();
    reg_junk = next_junk(reg_junk);
    reg_req = 1'b0;
    reg_we = reg_junk[0];
    reg_addr = reg_junk[15:8];
    reg_wdata = reg_junk[63:32];
  endtask

  task automatic access(input int op, input logic [127:0] word);
    logic write;
    logic relaxed;
    int hold;
    int edges;
    int since_release;
    int low_edges;
    int bound;
    write = word[7:0] == 8'(OP_WRITE);
    relaxed = word[112];
    bound = int'(word[111:80]);
    hold = int'(word[127:120]);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = word[15:8];
    reg_wdata = write ? word[47:16] : reg_junk[63:32];
    edges = 0;
    since_release = 0;
    low_edges = 0;
    forever begin
      @(posedge reg_clk);
      edges++;
      since_release = reg_rst_n ? since_release + 1 : 0;
      low_edges = reg_rst_n ? 0 : low_edges + 1;
      if (!reg_ack && reg_rdata != '0) begin
        fail("reg_rdata without reg_ack near op", longint'(op), 64'(0), 64'(reg_rdata));
      end
      if (reg_ack) begin
        break;
      end
      if (!relaxed && edges == 3) begin
        fail("reg_ack missing in the second cycle of op", longint'(op), 64'(1), 64'(0));
        break;
      end
      if (relaxed && since_release > bound) begin
        fail("reg_ack missing after the reset for op", longint'(op), 64'(bound), 64'(since_release));
        break;
      end
    end
    if (reg_ack && !relaxed && edges < 3) begin
      fail("early reg_ack for op", longint'(op), 64'(3), 64'(edges));
    end
    // the internal reset starts two edges after the pin falls, so an access
    // already sampled may still be acknowledged in that time
    if (reg_ack && relaxed && low_edges >= 3) begin
      fail("reg_ack during the register reset for op", longint'(op), 64'(0), 64'(1));
    end
    if (reg_ack && write && reg_rdata != '0) begin
      fail("reg_rdata on the write acknowledge of op", longint'(op), 64'(0), 64'(reg_rdata));
    end
    if (reg_ack && !write && (reg_rdata & word[79:48]) != word[47:16]) begin
      fail("reg_rdata of op", longint'(op), 64'(word[47:16]), 64'(reg_rdata & word[79:48]));
    end
    // firmware may hold the request after the acknowledge
    repeat (hold) begin
      reg_tick(op);
    end
    @(negedge reg_clk);
    idle_request();
    reg_tick(op);
  endtask

  initial begin
    logic [127:0] word;
    int target;
    wait (loaded);
    idle_request();
    repeat (REG_START_EDGES + 1) @(posedge reg_clk);
    for (int op = 0; op < OP_DEPTH; op++) begin
      word = op_mem[op];
      target = int'(word[111:80]);
      case (int'(word[7:0]))
        OP_END: break;
        OP_WAIT_PIX: begin
          if (pix_now > target + 1) begin
            fail("register sequence behind schedule at op", longint'(op), 64'(target), 64'(pix_now));
          end
          while (pix_now < target) begin
            reg_tick(op);
          end
        end
        OP_WAIT_RESET: begin
          while (reg_rst_n !== 1'b0) begin
            reg_tick(op);
          end
          while (reg_rst_n !== 1'b1) begin
            reg_tick(op);
          end
        end
        OP_WRITE, OP_READ: access(op, word);
        default: fail("unknown register op kind at op", longint'(op), 64'(0), 64'(word[7:0]));
      endcase
    end
    reg_done = 1'b1;
    forever begin
      reg_tick(OP_DEPTH);
    end
  end

  initial begin
    wait (pix_done && reg_done);
    finish_run();
  end

endmodule
