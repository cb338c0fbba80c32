// Enable rates of the clock gates and of the macros' enables in a window of a bench run: for each,
// the pix_clk cycles in [from_ns, to_ns) whose rising edge sees the enable high. A second top
// beside tb/jorhat_fre_tb.sv, with which scripts/gate_rates.sh builds it.
module gate_rates;
  localparam int N = 17;
  real from_ns;
  real to_ns;
  int high [N];
  int cycles;
  string names [N] = '{
    "u_cdf.u_icg", "u_shadow.u_icg", "u_linebuf.u_icg_pack", "u_linebuf.u_icg_read",
    "g_lane[0].u_chroma_pred.u_icg", "g_lane[0].u_chroma_pred.u_icg_terms",
    "g_lane[1].u_chroma_pred.u_icg", "g_lane[1].u_chroma_pred.u_icg_terms",
    "u_linebuf.u_bank0 ce", "u_linebuf.u_bank1 ce", "u_linebuf.u_bank2 ce",
    "g_lane[0].u_reshape.u_half0 ce", "g_lane[0].u_reshape.u_half1 ce",
    "g_lane[1].u_reshape.u_half0 ce", "g_lane[1].u_reshape.u_half1 ce",
    "g_lane[0].u_hist.u_ram ren|wen", "g_lane[1].u_hist.u_ram ren|wen"};
  logic [N-1:0] en;
  assign en = {
    jorhat_fre_tb.dut.g_lane[1].u_hist.u_ram.ren | jorhat_fre_tb.dut.g_lane[1].u_hist.u_ram.wen,
    jorhat_fre_tb.dut.g_lane[0].u_hist.u_ram.ren | jorhat_fre_tb.dut.g_lane[0].u_hist.u_ram.wen,
    jorhat_fre_tb.dut.g_lane[1].u_reshape.u_half1.ce, jorhat_fre_tb.dut.g_lane[1].u_reshape.u_half0.ce,
    jorhat_fre_tb.dut.g_lane[0].u_reshape.u_half1.ce, jorhat_fre_tb.dut.g_lane[0].u_reshape.u_half0.ce,
    jorhat_fre_tb.dut.u_linebuf.u_bank2.ce, jorhat_fre_tb.dut.u_linebuf.u_bank1.ce, jorhat_fre_tb.dut.u_linebuf.u_bank0.ce,
    jorhat_fre_tb.dut.g_lane[1].u_chroma_pred.u_icg_terms.en, jorhat_fre_tb.dut.g_lane[1].u_chroma_pred.u_icg.en,
    jorhat_fre_tb.dut.g_lane[0].u_chroma_pred.u_icg_terms.en, jorhat_fre_tb.dut.g_lane[0].u_chroma_pred.u_icg.en,
    jorhat_fre_tb.dut.u_linebuf.u_icg_read.en, jorhat_fre_tb.dut.u_linebuf.u_icg_pack.en,
    jorhat_fre_tb.dut.u_shadow.u_icg.en, jorhat_fre_tb.dut.u_cdf.u_icg.en};

  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
      $display("GATE ERROR: give +from_ns and +to_ns");
      $finish;
    end
    cycles = 0;
    foreach (high[i]) high[i] = 0;
  end

  always @(posedge jorhat_fre_tb.dut.pix_clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
      for (int i = 0; i < N; i++) begin
        if (en[i] === 1'b1) high[i]++;
      end
    end
  end

  final begin
    $display("GATE cycles %0d", cycles);
    for (int i = 0; i < N; i++) begin
      $display("GATE %s %0d %0.3f", names[i], high[i], cycles ? real'(high[i]) / cycles : 0.0);
    end
  end
endmodule
