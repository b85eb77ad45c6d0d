`timescale 1ns / 1ps

module rgmii_source #(
  parameter string NAME = "a",
  parameter real PPM = 0.0,
  parameter real WANDER_PPM = 0.0,
  parameter real PHASE_NS = 0.0
) (
  input  logic       go,
  input  logic       domain_reset,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  output logic       done
);

  localparam int KIND_FRAME = 1;
  localparam int KIND_CLOCK_STOP = 2;
  localparam int KIND_RELEASE_FRAME = 3;
  localparam logic [3:0] INBAND_UP = 4'b1101;

  typedef struct {
    int      kind;
    int      id;
    longint  time_ns;
    longint  param;
    int      offset;
    int      size;
  } entry_t;

  entry_t      entries[$];
  logic [7:0]  bytes[$];
  int          log_fd;
  real         base_time;
  real         edge_time;
  real         half;
  longint      ifg;
  bit          armed;
  bit          released;
  real         release_time;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // stimulus file
  task automatic load(input string path);
    int fd, status, kind, count;
    entry_t entry;
    logic [7:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "rgmii_source %s: cannot open %s", NAME, path);
    forever begin
      status = $fscanf(fd, "%d", kind);
      if (status == -1) break;
      if (status != 1) $fatal(1, "rgmii_source %s: unparsable entry %0d in %s", NAME, entries.size(), path);
      entry = '{kind: kind, id: 0, time_ns: 0, param: 0, offset: bytes.size(), size: 0};
      case (kind)
        KIND_FRAME, KIND_RELEASE_FRAME: begin
          if ($fscanf(fd, "%d %d %d %d", entry.id, entry.time_ns, entry.param, count) != 4)
            $fatal(1, "rgmii_source %s: bad frame header at entry %0d", NAME, entries.size());
          for (int i = 0; i < count; i++) begin
            if ($fscanf(fd, "%h", value) != 1)
              $fatal(1, "rgmii_source %s: frame %0d truncated", NAME, entry.id);
            bytes.push_back(value);
          end
          entry.size = count;
        end
        KIND_CLOCK_STOP: begin
          if ($fscanf(fd, "%d %d", entry.time_ns, entry.param) != 2)
            $fatal(1, "rgmii_source %s: bad clock stop at entry %0d", NAME, entries.size());
        end
        default: $fatal(1, "rgmii_source %s: unknown entry kind %0d", NAME, kind);
      endcase
      entries.push_back(entry);
    end
    $fclose(fd);
  endtask

  // one clock cycle, data centred on both edges
  task automatic cycle(input logic [7:0] data, input logic dv, input logic er);
    half = 4.0 * (1.0 + 1.0e-6 * (PPM + WANDER_PPM * $sin(6.283185307 * edge_time / 40000.0)));
    rxd = data[3:0];
    rx_ctl = dv;
    edge_time = edge_time + 0.5 * half;
    #(edge_time - $realtime);
    rxc = 1'b1;
    edge_time = edge_time + 0.5 * half;
    #(edge_time - $realtime);
    rxd = data[7:4];
    rx_ctl = dv ^ er;
    edge_time = edge_time + 0.5 * half;
    #(edge_time - $realtime);
    rxc = 1'b0;
    edge_time = edge_time + 0.5 * half;
    #(edge_time - $realtime);
  endtask

  task automatic idle();
    cycle({INBAND_UP, INBAND_UP}, 1'b0, 1'b0);
    ifg++;
  endtask

  task automatic send(input entry_t entry);
    longint first_ps, last_ps;
    for (int i = 0; i < 7; i++) begin
      cycle(8'h55, 1'b1, 1'b0);
      if (i == 0) first_ps = now_ps() - longint'(1500.0 * half);
    end
    cycle(8'hd5, 1'b1, 1'b0);
    for (int i = 0; i < entry.size; i++) begin
      if (entry.kind == KIND_FRAME && entry.param != 0 && i == int'(entry.param)) begin
        $fdisplay(log_fd, "C %0d %0d %0d", entry.id, first_ps, now_ps());
        return;
      end
      cycle(bytes[entry.offset + i], 1'b1, 1'b0);
    end
    last_ps = now_ps() - longint'(500.0 * half);
    $fdisplay(log_fd, "L %0d %0d %0d", entry.id, first_ps, last_ps);
    ifg = 0;
  endtask

  always @(posedge domain_reset) if (go) armed = 1'b1;
  always @(negedge domain_reset) if (armed && !released) begin
    released = 1'b1;
    release_time = $realtime;
  end

  initial begin
    string stim, out;
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = INBAND_UP;
    done = 1'b0;
    armed = 1'b0;
    released = 1'b0;
    ifg = 100;
    edge_time = PHASE_NS;
    stim = tb_config::stim_dir();
    out = tb_config::out_dir();
    load({stim, "/feed_", NAME, ".txt"});
    log_fd = $fopen({out, "/sent_", NAME, ".txt"}, "w");
    if (log_fd == 0) $fatal(1, "rgmii_source %s: cannot write %s/sent_%s.txt", NAME, out, NAME);

    while (!go) idle();
    base_time = $realtime;

    foreach (entries[n]) begin
      case (entries[n].kind)
        KIND_FRAME: begin
          while ($realtime - base_time < real'(entries[n].time_ns) || ifg < 12) idle();
          send(entries[n]);
        end
        KIND_RELEASE_FRAME: begin
          // sent as soon as the domain leaves a reset that began after traffic started
          while (!released || ifg < 12) begin
            if ($realtime - base_time > real'(entries[n].time_ns + entries[n].param))
              $fatal(1, "rgmii_source %s: no reset release before %0d ns", NAME, entries[n].time_ns + entries[n].param);
            idle();
          end
          $fdisplay(log_fd, "R %0d %0d %0d", entries[n].id, longint'(release_time * 1000.0), now_ps());
          send(entries[n]);
        end
        KIND_CLOCK_STOP: begin
          // the pins keep their last level while the clock is gone, which may be mid-frame
          while ($realtime - base_time < real'(entries[n].time_ns)) idle();
          $fdisplay(log_fd, "S %0d %0d", now_ps(), entries[n].param);
          edge_time = edge_time + real'(entries[n].param);
          #(edge_time - $realtime);
          ifg = 0;
        end
        default: ;
      endcase
    end
    $fflush(log_fd);
    done = 1'b1;
    forever idle();
  end

endmodule
