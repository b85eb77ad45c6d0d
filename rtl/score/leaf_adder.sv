module leaf_adder #(
  parameter int LANES = tenorite_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                in_valid,
  input  logic [22*LANES-1:0] sums,
  input  logic [27:0]         base,

  output logic                out_valid,
  output logic [27:0]         score
);

  localparam int LEVELS = $clog2(LANES);

  logic [LEVELS:1]    valid;
  logic signed [29:0] total;

  // one register level per halving, the width grows a bit per level
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int N = (LANES + (1 << l) - 1) >> l;
    localparam int M = l == 0 ? LANES : (LANES + (1 << (l - 1)) - 1) >> (l - 1);

    logic [N-1:0][21+l:0] node;

    if (l == 0) begin : lanes
      for (genvar i = 0; i < N; i++) begin : lane
        assign node[i] = sums[22*i +: 22];
      end
    end else begin : adders
      for (genvar i = 0; i < N; i++) begin : add
        if (2 * i + 1 < M) begin : pair
          always_ff @(posedge clk)
            node[i] <= $signed(level[l-1].node[2*i]) + $signed(level[l-1].node[2*i+1]);
        end else begin : single
          always_ff @(posedge clk) node[i] <= (22 + l)'($signed(level[l-1].node[2*i]));
        end
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid[1] <= in_valid;
      for (int l = 2; l <= LEVELS; l++) valid[l] <= valid[l-1];
      out_valid <= valid[LEVELS];
    end

  // base score and sat28
  assign total = 30'($signed(level[LEVELS].node[0])) + 30'($signed(base));

  always_ff @(posedge clk)
    if (total[29:27] == 3'b000 || total[29:27] == 3'b111) score <= total[27:0];
    else score <= total[29] ? 28'h800_0000 : 28'h7FF_FFFF;

endmodule
