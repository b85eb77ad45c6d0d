module mac_rx #(
  parameter int MIN_FRAME = 64,
  parameter int MAX_FRAME = 1518
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       rx_valid,
  input  logic       rx_error,
  input  logic [7:0] rx_data,
  input  logic       rx_delimiter,
  input  logic       rx_preamble,

  output logic       frame_valid,
  output logic       frame_valid_copy,
  output logic       frame_first,
  output logic [7:0] frame_data,
  output logic       frame_end,
  output logic       frame_good,
  input  logic       frame_filtered,

  output logic       count_good,
  output logic       count_fcs_error,
  output logic       count_runt,
  output logic       count_oversize,
  output logic       count_filtered
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} state_t;
  state_t state;

  logic [31:0] crc, crc_next;
  logic [10:0] length;
  logic errored, first_pending, long_enough, too_long;

  crc32_byte crc_step (.crc_in(crc), .data(rx_data), .crc_out(crc_next));

  // preamble, start delimiter and frame bytes
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      crc <= '1;
      length <= '0;
      long_enough <= 1'b0;
      too_long <= 1'b0;
      errored <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      case (state)
        IDLE, PREAMBLE:
          if (!rx_valid)
            state <= IDLE;
          else if (rx_error)
            state <= DISCARD;
          else if (rx_delimiter) begin
            state <= DATA;
            crc <= '1;
            length <= '0;
            long_enough <= 1'b0;
            too_long <= 1'b0;
            errored <= 1'b0;
            first_pending <= 1'b1;
          end else if (rx_preamble)
            state <= PREAMBLE;
          else
            state <= DISCARD;

        DATA:
          if (!rx_valid)
            state <= IDLE;
          else begin
            crc <= crc_next;
            if (length != '1)
              length <= length + 1'b1;
            if (length == 11'(MIN_FRAME - 1))
              long_enough <= 1'b1;
            if (length == 11'(MAX_FRAME))
              too_long <= 1'b1;
            if (rx_error)
              errored <= 1'b1;
            first_pending <= 1'b0;
          end

        default:
          if (!rx_valid)
            state <= IDLE;
      endcase
    end

  // byte stream out
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_valid <= 1'b0;
      frame_first <= 1'b0;
    end else begin
      frame_valid <= state == DATA && rx_valid;
      frame_first <= state == DATA && rx_valid && first_pending;
    end

  // a second frame_valid register for the wide message shift in the decoder. it has no
  // reset, which keeps Yosys from merging it with frame_valid (keep on the net does not).
  always_ff @(posedge clk)
    frame_valid_copy <= state == DATA && rx_valid;

  always_ff @(posedge clk)
    frame_data <= rx_data;

  // frame end and status
  logic ending, runt, oversize, crc_ok, good;

  assign ending = state == DATA && !rx_valid;
  assign runt = !long_enough;
  assign oversize = too_long;
  assign crc_ok = crc == CRC_RESIDUE;
  assign good = ending && !runt && !oversize && crc_ok && !errored;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_end <= 1'b0;
      frame_good <= 1'b0;
    end else begin
      frame_end <= ending;
      frame_good <= good;
    end

  // counter events, every one straight from a register
  // count_filtered takes frame_filtered one cycle early. the filter has settled long
  // before the end of any frame that is long enough to be good.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count_runt <= 1'b0;
      count_oversize <= 1'b0;
      count_fcs_error <= 1'b0;
      count_filtered <= 1'b0;
    end else begin
      count_runt <= ending && runt;
      count_oversize <= ending && oversize;
      count_fcs_error <= ending && !runt && !oversize && (!crc_ok || errored);
      count_filtered <= good && frame_filtered;
    end

  assign count_good = frame_good;

endmodule
