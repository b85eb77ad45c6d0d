module config_sync #(
  parameter int WIDTH = 32,
  parameter bit CLEAR_ON_SOURCE_RESET = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_value,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_value,
  output logic             dst_loaded
);

  logic [WIDTH-1:0] held_value, sent_value, sending_value;
  logic load, sent, changed, src_valid, src_ready, src_done, src_error, src_enabled;
  logic dst_valid;
  logic [WIDTH-1:0] dst_data;

  // the load strobe and the value are registered next to the crossing first, and so is
  // the result of the compare, because the source may sit far away and the compare
  // drives a wide enable. the source must hold its value for the cycle after the strobe.
  // the compare looks at the value being sent when it completes, so that no value goes
  // twice.
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      load <= 1'b0;
      held_value <= '0;
    end else begin
      load <= src_load;
      if (load)
        held_value <= src_value;
    end

  always_ff @(posedge src_clk)
    changed <= held_value != (src_done && !src_error ? sending_value : sent_value);

  // resend after any reset of the crossing
  assign src_valid = src_enabled & ~src_done & (~sent | changed);

  always_ff @(posedge src_clk)
    if (src_valid && src_ready)
      sending_value <= held_value;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)
      sent <= 1'b0;
    else if (!src_enabled || (src_done && src_error))
      sent <= 1'b0;
    else if (src_done)
      sent <= 1'b1;

  always_ff @(posedge src_clk)
    if (src_done && !src_error)
      sent_value <= sending_value;

  handshake_sync #(.REQ_WIDTH(WIDTH), .RESP_WIDTH(1)) value_crossing (
    .src_clk(src_clk), .src_rst(src_rst),
    .src_valid(src_valid), .src_ready(src_ready), .src_data(held_value),
    .src_done(src_done), .src_error(src_error), .src_result(), .src_enabled(src_enabled),
    .dst_clk(dst_clk), .dst_rst(dst_rst),
    .dst_valid(dst_valid), .dst_ready(1'b1), .dst_data(dst_data), .dst_result(1'b0)
  );

  // dst_loaded can also fall with a source reset, so that the destination waits for the
  // value sent after the release instead of using the one it held. the handshake keeps
  // its reset pair inside, so a second pair of the same kind gives the hold on this side.
  // its hold outlasts any request that was in flight when the source reset began.
  logic dst_clear;

  if (CLEAR_ON_SOURCE_RESET) begin : source_reset
    crossing_reset guard (
      .a_clk(src_clk), .a_rst(src_rst), .b_clk(dst_clk), .b_rst(dst_rst),
      .a_hold(), .a_enable(), .b_hold(dst_clear), .b_enable()
    );
  end else begin : destination_reset
    assign dst_clear = dst_rst;
  end

  // the value is taken one cycle after dst_valid, so that dst_valid drives only a single
  // register. the request data stays until the acknowledge has crossed back.
  logic dst_take;

  always_ff @(posedge dst_clk or posedge dst_clear)
    if (dst_clear)
      dst_take <= 1'b0;
    else
      dst_take <= dst_valid;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst)
      dst_value <= '0;
    else if (dst_take)
      dst_value <= dst_data;

  always_ff @(posedge dst_clk or posedge dst_clear)
    if (dst_clear)
      dst_loaded <= 1'b0;
    else if (dst_take)
      dst_loaded <= 1'b1;

endmodule
