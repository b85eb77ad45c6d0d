`timescale 1ns / 1ps

// the top-level testbench with the handshakes of the idle latency path written to
// out/latency_trace.txt, one line per edge that carries a transfer
module latency_trace;

  tenorite_tb tb ();

  int fd;

  initial begin
    fd = $fopen({tb_config::out_dir(), "/latency_trace.txt"}, "w");
    if (fd == 0) $fatal(1, "latency_trace: cannot write %s/latency_trace.txt", tb_config::out_dir());
  end

  final $fclose(fd);

  function automatic longint ps();
    return longint'($realtime * 1000.0);
  endfunction

  // frame commits
  always @(posedge tb.dut.clk_rx_a)
    if (tb.dut.port_a.rx_path.fifo.commit_ok && tb.dut.port_a.rx_path.fifo.wr_enable)
      $fdisplay(fd, "commit a %0d", ps());

  always @(posedge tb.dut.clk_rx_b)
    if (tb.dut.port_b.rx_path.fifo.commit_ok && tb.dut.port_b.rx_path.fifo.wr_enable)
      $fdisplay(fd, "commit b %0d", ps());

  // core handshakes
  always @(posedge tb.dut.clk_core) begin
    if (tb.dut.port_a.rx_path.fifo.rd_valid && tb.dut.port_a.rx_path.fifo.rd_ready)
      $fdisplay(fd, "word a %0d", ps());
    if (tb.dut.port_b.rx_path.fifo.rd_valid && tb.dut.port_b.rx_path.fifo.rd_ready)
      $fdisplay(fd, "word b %0d", ps());
    if (tb.dut.core.msg_valid && tb.dut.core.msg_ready)
      $fdisplay(fd, "message %0d %0d %0d", ps(), tb.dut.core.msg.chan_seq, tb.dut.core.msg.instrument);
    if (tb.dut.core.req_valid)
      $fdisplay(fd, "request %0d %0d", ps(), tb.dut.core.req_instrument);
    if (tb.dut.core.adm_valid && !tb.dut.core.sched_full)
      $fdisplay(fd, "admission %0d %0d %0d", ps(), tb.dut.core.adm_eval_no, tb.dut.core.adm_instrument);
    if (tb.dut.core.row_req_valid && tb.dut.core.row_req_ready)
      $fdisplay(fd, "row %0d", ps());
    if (tb.dut.core.feat_valid && tb.dut.core.feat_ready)
      $fdisplay(fd, "features %0d %0d", ps(), tb.dut.core.feat_meta.eval_no);
    if (tb.dut.core.score_valid && tb.dut.core.score_ready)
      $fdisplay(fd, "score %0d %0d", ps(), tb.dut.core.score_meta.eval_no);
    if (tb.dut.core.built_valid && tb.dut.core.built_ready)
      $fdisplay(fd, "order %0d", ps());
  end

endmodule
