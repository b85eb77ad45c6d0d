`timescale 1ns / 1ps

module tb_book_cases;
  import tenorite_pkg::*;

  `include "book_harness.svh"

  string       path;
  int          file;
  int          line_number = 0;
  int          rows_checked = 0;
  string       line;
  logic [31:0] status;

  task automatic run_line(input string text);
    int instrument, kind, side, lvl, count, index;
    logic [31:0] inst_seq, price, qty, arrival, word, snapshot, total;
    logic [63:0] chan_seq;
    logic [31:0] want [32];
    string rest;

    case (text.getc(0))
      "M": begin
        count = $sscanf(text, "M %h %h %h %h %h %h %h %h %h", instrument, kind, side, lvl,
                        inst_seq, chan_seq, price, qty, arrival);
        check(count == 9, $sformatf("line %0d parses", line_number));
        chan = chan_seq;
        send(instrument, kind, side, lvl, inst_seq, price, qty, 24'(arrival));
      end
      "R": begin
        count = $sscanf(text, "R %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        instrument, want[0], want[1], want[2], want[3], want[4], want[5],
                        want[6], want[7], want[8], want[9], want[10], want[11], want[12],
                        want[13], want[14], want[15], want[16], want[17], want[18], want[19],
                        want[20], want[21], want[22], want[23], want[24], want[25], want[26],
                        want[27], want[28], want[29], want[30], want[31]);
        check(count == 33, $sformatf("line %0d parses", line_number));
        read_row(instrument);
        rows_checked++;
        for (int w = 0; w < 32; w++)
          check_word(row[w], want[w], $sformatf("line %0d instrument %0d word %0d",
                                                line_number, instrument, w));
      end
      "Q": begin
        count = $sscanf(text, "Q %h", total);
        repeat (8) @(negedge clk);
        check(request_count == int'(total), $sformatf("line %0d requests %0d want %0d",
                                                       line_number, request_count, total));
      end
      "S": begin
        @(negedge clk);
        session_restart = 1'b1;
        @(negedge clk);
        session_restart = 1'b0;
      end
      "O": begin
        count = $sscanf(text, "O %h", instrument);
        reg_write_ok(REBUILD_OPEN, 32'(instrument), $sformatf("line %0d open", line_number));
      end
      "W": begin
        count = $sscanf(text, "W %h %h", index, word);
        reg_write_ok(6'(index), word, $sformatf("line %0d staging", line_number));
      end
      "C": begin
        count = $sscanf(text, "C %h", snapshot);
        reg_write_ok(REBUILD_COMMIT, snapshot, $sformatf("line %0d commit", line_number));
      end
      "Z": begin
        count = $sscanf(text, "Z %d", index);
        wait_closed(status);
        check(status[5] == index[0], $sformatf("line %0d rebuild result %0d want %0d",
                                               line_number, status[5], index));
      end
      "#": ;
      default: check(1'b0, $sformatf("line %0d unknown command", line_number));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", path))
      $fatal(1, "no +cases= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (!msg_ready)
      @(negedge clk);

    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() > 1)
        run_line(line);
    end
    $fclose(file);

    check(rows_checked > 100, "enough rows compared");
    $display("book against the model: %0d rows compared, %0d lines", rows_checked, line_number);
    $display("book_cases: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "book case test failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "book case test timed out");
  end

endmodule
