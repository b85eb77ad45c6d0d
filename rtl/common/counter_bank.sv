module counter_bank #(
  parameter int COUNT = 8,
  parameter int WIDTH = 32,
  parameter int INDEX_WIDTH = $clog2(COUNT)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [COUNT-1:0]       increment,

  input  logic                   snap_clk,
  input  logic                   snap_rst,
  input  logic                   snap_req_valid,
  output logic                   snap_req_ready,
  input  logic [INDEX_WIDTH-1:0] snap_req_index,
  output logic                   snap_resp_valid,
  output logic [WIDTH-1:0]       snap_resp_data,
  output logic                   snap_resp_error
);

  logic [WIDTH-1:0] count_value [COUNT];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      for (int i = 0; i < COUNT; i++)
        count_value[i] <= '0;
    else
      for (int i = 0; i < COUNT; i++)
        if (increment[i])
          count_value[i] <= count_value[i] + 1'b1;

  logic [INDEX_WIDTH-1:0] request_index;
  logic [WIDTH-1:0] selected;

  assign selected = int'(request_index) < COUNT ? count_value[request_index] : '0;

  handshake_sync #(.REQ_WIDTH(INDEX_WIDTH), .RESP_WIDTH(WIDTH)) snapshot (
    .src_clk(snap_clk), .src_rst(snap_rst),
    .src_valid(snap_req_valid), .src_ready(snap_req_ready), .src_data(snap_req_index),
    .src_done(snap_resp_valid), .src_error(snap_resp_error), .src_result(snap_resp_data),
    .src_enabled(),
    .dst_clk(clk), .dst_rst(rst),
    .dst_valid(), .dst_ready(1'b1), .dst_data(request_index),
    .dst_result(selected)
  );

endmodule
