`timescale 1ns / 1ps

module rgmii_sink #(
  parameter string NAME = "c"
) (
  input logic       txc,
  input logic       tx_ctl,
  input logic [3:0] txd,
  input logic       tx_reset
);

  int         errors = 0;
  int         frames = 0;
  int         log_fd;
  logic [7:0] data[$];
  logic [3:0] low;
  logic       enable;
  bit         in_frame;
  bit         coding_error;
  bit         reset_seen;
  longint     rise_ps;
  longint     first_ps;
  longint     last_ps;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic logic [31:0] crc32(input int first, input int count);
    logic [31:0] crc = 32'hffff_ffff;
    for (int i = first; i < first + count; i++) begin
      crc = crc ^ {24'd0, data[i]};
      for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (crc[0] ? 32'hedb8_8320 : 32'd0);
    end
    return ~crc;
  endfunction

  task automatic finish();
    int start;
    logic [31:0] expected, received;
    bit fcs_ok;
    string line;

    start = 0;
    while (start < data.size() && start < 7 && data[start] == 8'h55) start++;
    if (start == data.size() || data[start] != 8'hd5 || start != 7) begin
      $display("TB ERROR rgmii_sink %s: frame at %0d ps has a bad preamble or SFD", NAME, first_ps);
      errors++;
      return;
    end
    start++;
    if (data.size() - start < 18) begin
      $display("TB ERROR rgmii_sink %s: runt frame at %0d ps (%0d bytes)", NAME, first_ps, data.size() - start);
      errors++;
    end
    expected = crc32(start, data.size() - start - 4);
    received = {data[data.size() - 1], data[data.size() - 2], data[data.size() - 3], data[data.size() - 4]};
    fcs_ok = expected == received;

    // a tx reset ends the frame in transmission without its FCS, which is logged as cut
    if (!fcs_ok && reset_seen) begin
      line = $sformatf("O %0d %0d 2 %0d", first_ps, last_ps, data.size() - start);
      for (int i = start; i < data.size(); i++) line = {line, $sformatf(" %02x", data[i])};
      $fdisplay(log_fd, "%s", line);
      frames++;
      return;
    end

    if (!fcs_ok) begin
      $display("TB ERROR rgmii_sink %s: FCS %08x, expected %08x, frame at %0d ps", NAME, received, expected, first_ps);
      errors++;
    end
    if (coding_error) begin
      $display("TB ERROR rgmii_sink %s: TX_ER inside the frame at %0d ps", NAME, first_ps);
      errors++;
    end
    line = $sformatf("O %0d %0d %0d %0d", first_ps, last_ps, fcs_ok && !coding_error, data.size() - start);
    for (int i = start; i < data.size(); i++) line = {line, $sformatf(" %02x", data[i])};
    $fdisplay(log_fd, "%s", line);
    frames++;
  endtask

  initial begin
    string out;
    out = tb_config::out_dir();
    log_fd = $fopen({out, "/tx_", NAME, ".txt"}, "w");
    if (log_fd == 0) $fatal(1, "rgmii_sink %s: cannot write %s/tx_%s.txt", NAME, out, NAME);
    in_frame = 0;
    forever begin
      @(posedge txc);
      low = txd;
      enable = tx_ctl;
      rise_ps = now_ps();
      @(negedge txc);
      if (enable) begin
        if (!in_frame) begin
          in_frame = 1;
          coding_error = 0;
          reset_seen = tx_reset;
          first_ps = rise_ps;
          data.delete();
        end
        data.push_back({txd, low});
        reset_seen |= tx_reset;
        if (tx_ctl != enable) coding_error = 1;
        last_ps = now_ps();
      end else if (in_frame) begin
        in_frame = 0;
        reset_seen |= tx_reset;
        finish();
      end
    end
  end

  final $fclose(log_fd);

endmodule
