module mac_tx #(
  parameter int MIN_DATA = 60,
  parameter int GAP = 12
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       in_valid,
  output logic       in_ready,
  input  logic [7:0] in_data,
  input  logic       in_last,

  output logic       tx_valid,
  output logic       tx_error,
  output logic [7:0] tx_data
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP_WAIT} state_t;
  state_t state;

  logic [3:0] count;
  logic [5:0] length;
  logic [31:0] crc, crc_next;
  logic [7:0] payload_byte;

  assign payload_byte = state == PAD ? 8'h00 : in_data;

  crc32_byte crc_step (.crc_in(crc), .data(payload_byte), .crc_out(crc_next));

  assign in_ready = state == DATA;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      count <= '0;
      length <= '0;
      crc <= '1;
      tx_valid <= 1'b0;
      tx_error <= 1'b0;
      tx_data <= '0;
    end else begin
      tx_error <= 1'b0;
      case (state)
        IDLE: begin
          tx_valid <= in_valid;
          tx_data <= 8'h55;
          if (in_valid) begin
            state <= PREAMBLE;
            count <= 4'd1;
          end
        end

        PREAMBLE: begin
          tx_valid <= 1'b1;
          tx_data <= count == 4'd7 ? 8'hD5 : 8'h55;
          count <= count + 1'b1;
          if (count == 4'd7) begin
            state <= DATA;
            length <= '0;
            crc <= '1;
          end
        end

        // a source that runs dry in mid-frame gets the frame ended with an error symbol
        DATA: begin
          tx_data <= in_data;
          crc <= crc_next;
          if (length != '1)
            length <= length + 1'b1;
          if (!in_valid) begin
            tx_error <= 1'b1;
            state <= GAP_WAIT;
            count <= '0;
          end else if (in_last) begin
            state <= state_t'(length < 6'(MIN_DATA - 1) ? PAD : FCS);
            count <= '0;
          end
        end

        PAD: begin
          tx_data <= 8'h00;
          crc <= crc_next;
          length <= length + 1'b1;
          if (length == 6'(MIN_DATA - 1)) begin
            state <= FCS;
            count <= '0;
          end
        end

        FCS: begin
          tx_data <= ~crc[8*count[1:0] +: 8];
          count <= count + 1'b1;
          if (count == 4'd3) begin
            state <= GAP_WAIT;
            count <= '0;
          end
        end

        default: begin
          tx_valid <= 1'b0;
          count <= count + 1'b1;
          if (count == 4'(GAP - 1))
            state <= IDLE;
        end
      endcase
    end

endmodule
