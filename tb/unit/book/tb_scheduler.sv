`timescale 1ns / 1ps

module tb_scheduler;
  import tenorite_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        req_valid = 1'b0;
  logic [7:0]  req_instrument = 8'd0;
  logic        req_replay = 1'b0;
  logic        replay_active = 1'b0;
  logic        active_bank = 1'b0;
  logic        adm_valid;
  logic        adm_ready = 1'b0;
  logic        adm_taken;
  logic [7:0]  adm_instrument;
  logic        adm_bank;
  logic [31:0] adm_eval_no;
  logic        reg_valid = 1'b0;
  logic        reg_ready;
  logic        reg_write = 1'b0;
  logic [8:0]  reg_addr = 9'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_rvalid;
  logic [31:0] reg_rdata;
  logic        reg_rerr;

  assign adm_taken = adm_valid && adm_ready;

  scheduler dut (.*);

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // admission monitor

  longint cycle = 0;
  longint admit_cycle [$];
  int     admit_instrument [$];
  int     admit_eval [$];
  int     admit_bank [$];

  // the copies of head_valid and of "a token is held" must equal the state they copy in
  // every cycle, and the admission inside must be the handshake outside
  int copy_faults = 0;

  always @(negedge clk)
    if (!rst && (dut.head_valid_out != dut.head_valid || dut.tokens_any != (dut.tokens != 2'd0)
                 || dut.tokens_any_out != (dut.tokens != 2'd0)
                 || dut.admit != (adm_valid && adm_ready))) begin
      copy_faults++;
      if (copy_faults <= 3)
        $display("FAIL copy of head_valid or tokens differs at cycle %0d", cycle);
    end

  always @(posedge clk) begin
    cycle++;
    if (adm_valid && adm_ready) begin
      admit_cycle.push_back(cycle);
      admit_instrument.push_back(adm_instrument);
      admit_eval.push_back(adm_eval_no);
      admit_bank.push_back(adm_bank);
    end
  end

  task automatic request(input int instrument);
    @(negedge clk);
    req_valid = 1'b1;
    req_instrument = 8'(instrument);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic replayed(input int instrument);
    @(negedge clk);
    req_valid = 1'b1;
    req_replay = 1'b1;
    req_instrument = 8'(instrument);
    @(negedge clk);
    req_valid = 1'b0;
    req_replay = 1'b0;
  endtask

  task automatic reg_read(input logic [8:0] addr, output logic [31:0] value);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    do @(posedge clk); while (!reg_ready);
    @(negedge clk);
    reg_valid = 1'b0;
    while (!reg_rvalid)
      @(negedge clk);
    value = reg_rdata;
    check(!reg_rerr, $sformatf("read %03x accepted", addr));
  endtask

  logic [31:0] value;
  longint start;
  int     count;
  int     base;
  logic [31:0] conflated_before;
  logic [31:0] held_before;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // conflation while admission is held
    request(10);
    request(20);
    request(10);
    request(10);
    request(30);
    request(20);
    repeat (3) @(negedge clk);
    check(adm_valid && adm_instrument == 8'd10, "head is the first request");
    reg_read(9'h000, value);
    check(value == 32'd6, "requests counted");
    reg_read(9'h001, value);
    check(value == 32'd3, "conflations counted");
    reg_read(9'h100 + 9'd10, value);
    check(value == 32'd2, "instrument 10 conflated twice");
    reg_read(9'h100 + 9'd20, value);
    check(value == 32'd1, "instrument 20 conflated once");
    reg_read(9'h100 + 9'd30, value);
    check(value == 32'd0, "instrument 30 not conflated");

    // two tokens at reset admit two at once, the third waits for the next token
    active_bank = 1'b1;
    @(negedge clk);
    adm_ready = 1'b1;
    start = cycle;
    repeat (3) @(negedge clk);
    check(admit_instrument.size() == 2, "two admitted at once");
    check(admit_instrument[0] == 10 && admit_instrument[1] == 20, "arrival order");
    check(admit_eval[0] == 0 && admit_eval[1] == 1, "evaluation numbers");
    check(admit_bank[0] == 1 && admit_bank[1] == 1, "active bank taken at admission");
    active_bank = 1'b0;
    while (admit_instrument.size() < 3)
      @(negedge clk);
    check(admit_instrument[2] == 30 && admit_eval[2] == 2 && admit_bank[2] == 0,
          "third admitted on the next token");
    check(admit_cycle[2] - admit_cycle[1] <= 187, "next token within 187 cycles");

    // pending clears at admission, so a later update requests again
    request(10);
    while (admit_instrument.size() < 4)
      @(negedge clk);
    check(admit_instrument[3] == 10, "instrument 10 requested again after admission");
    reg_read(9'h001, value);
    check(value == 32'd3, "no conflation after admission");

    // adm_ready low holds the head
    adm_ready = 1'b0;
    request(40);
    repeat (400) @(negedge clk);
    check(adm_valid && admit_instrument.size() == 4, "held while the feature stage is busy");

    // a request in the admission cycle of the same instrument is a new request
    @(negedge clk);
    adm_ready = 1'b1;
    req_valid = 1'b1;
    req_instrument = 8'd40;
    @(negedge clk);
    adm_ready = 1'b0;
    req_valid = 1'b0;
    check(admit_instrument.size() == 5 && admit_instrument[4] == 40, "40 admitted");
    reg_read(9'h001, value);
    check(value == 32'd3, "request in the admission cycle not conflated");
    repeat (2) @(negedge clk);
    check(adm_valid && adm_instrument == 8'd40, "40 queued again");
    adm_ready = 1'b1;
    while (admit_instrument.size() < 6)
      @(negedge clk);

    // full rate: every instrument pending, one admission every 187 cycles
    for (int i = 0; i < 256; i++)
      request(i);
    while (admit_instrument.size() < 12)
      @(negedge clk);
    for (int k = 9; k < 12; k++)
      check(admit_cycle[k] - admit_cycle[k - 1] == 187,
            $sformatf("admission interval %0d", admit_cycle[k] - admit_cycle[k - 1]));
    start = admit_cycle[11];
    while (admit_instrument.size() < 212)
      @(negedge clk);
    check(admit_cycle[211] - start == 200 * 187, "200 admissions in 200 x 187 cycles");
    // 93.75 MHz / 187 = 501,337 admissions a second
    check((64'd93_750_000 * 200) / (admit_cycle[211] - start) == 64'd501_336, "rate above 500,000 a second");
    count = 0;
    for (int k = 6; k < 212; k++)
      if (admit_instrument[k] != k - 6)
        count++;
    check(count == 0, "full-rate admissions in request order");
    for (int k = 1; k < 212; k++)
      check(admit_eval[k] == admit_eval[k - 1] + 1, "evaluation numbers count admissions");

    // replayed updates hold their instrument until the rebuild closes
    while (dut.head_valid || dut.pending != '0)
      @(negedge clk);
    repeat (2 * 187) @(negedge clk);
    base = admit_instrument.size();
    reg_read(9'h001, value);
    conflated_before = value;
    reg_read(9'h100 + 9'd77, value);
    held_before = value;
    replay_active = 1'b1;
    for (int n = 0; n < 40; n++) begin
      replayed(77);
      repeat (6) @(negedge clk);
      if (n % 10 == 5)
        request(100 + n);
    end
    start = cycle;
    while (admit_instrument.size() < base + 4 && cycle < start + 4 * 187)
      @(negedge clk);
    repeat (2 * 187 + 8) @(negedge clk);
    check(admit_instrument.size() == base + 4,
          $sformatf("live updates admitted during the replay (%0d of 4)", admit_instrument.size() - base));
    count = 0;
    for (int k = base; k < admit_instrument.size(); k++)
      if (admit_instrument[k] == 77)
        count++;
    check(count == 0, "replayed instrument not admitted during the replay");
    check(!adm_valid && dut.tokens == 2'd2, "replayed instrument held out of the queue without a token");
    reg_read(9'h001, value);
    check(value - conflated_before == 39, $sformatf("replayed updates conflated (%0d of 39)",
                                                   value - conflated_before));
    reg_read(9'h100 + 9'd77, value);
    check(value - held_before == 39, "replayed conflations counted per instrument");
    replay_active = 1'b0;
    repeat (8) @(negedge clk);
    check(admit_instrument.size() == base + 5 && admit_instrument[base + 4] == 77,
          "admitted at once after the close");
    repeat (400) @(negedge clk);
    check(admit_instrument.size() == base + 5, "one evaluation for the whole replay");
    request(77);
    repeat (8) @(negedge clk);
    check(admit_instrument.size() == base + 6 && admit_instrument[base + 5] == 77,
          "live update after the close requests again");

    // requests above the rate conflate
    for (int n = 0; n < 3; n++)
      for (int i = 0; i < 256; i++)
        request(i);
    reg_read(9'h001, value);
    check(value > 32'd500, $sformatf("conflation above the rate (%0d)", value));

    check(copy_faults == 0, $sformatf("copies of head_valid and tokens agree (%0d faults)", copy_faults));
    $display("scheduler: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scheduler unit test failed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "scheduler unit test timed out");
  end

endmodule
