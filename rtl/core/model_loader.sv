module model_loader
  import tenorite_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic        ld_write,
  input  logic [23:0] ld_addr,
  input  logic [31:0] ld_wdata,
  output logic        ld_rvalid,
  output logic [31:0] ld_rdata,
  output logic        ld_rerr,

  output logic        mw_valid,
  input  logic        mw_ready,
  output logic [2:0]  mw_target,
  output logic        mw_bank,
  output logic [15:0] mw_addr,
  output logic [35:0] mw_data,

  input  logic        admit_valid,
  input  logic        admit_bank,
  input  logic        retire_valid,
  input  logic        retire_bank,

  output logic        active_bank,
  output logic [1:0]  check_state,
  output logic        draining
);

  localparam logic [23:0] DATA_HI = 24'h000003;
  localparam logic [23:0] IMAGE_CRC = 24'h000004;
  localparam logic [23:0] SWAP = 24'h000005;
  localparam logic [23:0] IMAGE_RESTART = 24'h000006;
  localparam logic [23:0] TREE_COUNT = 24'h000007;
  localparam logic [23:0] IMAGE_WRITES = 24'h00000a;
  localparam logic [23:0] CHECK_RESULT = 24'h00000b;

  localparam logic [1:0] CHECK_NONE = 2'd0;
  localparam logic [1:0] CHECK_PASSED = 2'd1;
  localparam logic [1:0] CHECK_FAILED = 2'd2;

  localparam int CLASS_LIMIT = 28;

  // image window decode
  logic        window;
  logic        mapped;
  logic        tree_count_item;
  logic [2:0]  target;
  logic [15:0] item_addr;
  logic [35:0] item_data;
  logic [3:0]  data_hi;

  always_comb begin
    window = ld_addr[23:17] == 7'b0001_000;
    mapped = 1'b1;
    tree_count_item = 1'b0;
    target = MW_SPLIT;
    item_addr = {2'd0, ld_addr[13:0]};
    item_data = {4'd0, ld_wdata};
    case (ld_addr[16:14])
      3'd0: begin
        target = MW_SPLIT;
        item_data = {20'd0, ld_wdata[15:0]};
      end
      3'd1: begin
        target = MW_KIND;
        mapped = ld_addr[13:6] == '0;
        item_data = {35'd0, ld_wdata[0]};
      end
      3'd2: begin
        target = MW_NODE;
        item_data = {data_hi, ld_wdata};
      end
      3'd3: begin
        target = MW_LEAF;
        item_data = {18'd0, ld_wdata[17:0]};
      end
      3'd4: begin
        item_addr = {7'd0, ld_addr[8:0]};
        item_data = {8'd0, ld_wdata[27:0]};
        if (ld_addr[13:9] == 5'd0)
          target = MW_TRIGGER;
        else if (ld_addr[13:0] == 14'h0200) begin
          target = MW_BASE;
          item_addr = '0;
        end else if (ld_addr[13:0] == 14'h0201)
          tree_count_item = 1'b1;
        else
          mapped = 1'b0;
      end
      default: mapped = 1'b0;
    endcase
  end

  // banks in flight
  logic [5:0] in_flight [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_flight[0] <= '0;
      in_flight[1] <= '0;
    end else
      for (int b = 0; b < 2; b++)
        in_flight[b] <= in_flight[b] + 6'(admit_valid && admit_bank == 1'(b))
                        - 6'(retire_valid && retire_bank == 1'(b));

  // the shadow bank has evaluations in flight only after a swap, so this count alone
  // is the drain rule
  assign draining = in_flight[!active_bank] != '0;

  // crc-32 over 7 bytes per image write, address then data, high byte first
  logic [31:0] crc;
  logic [55:0] crc_message;
  logic [2:0]  crc_bytes;
  logic        crc_start;
  logic        crc_restart;
  logic [31:0] crc_next;

  always_comb begin
    crc_next = crc ^ {24'd0, crc_message[55:48]};
    for (int b = 0; b < 8; b++)
      crc_next = (crc_next >> 1) ^ (crc_next[0] ? 32'hedb88320 : 32'd0);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc <= '1;
      crc_message <= '0;
      crc_bytes <= '0;
    end else if (crc_restart) begin
      crc <= '1;
      crc_bytes <= '0;
    end else if (crc_start) begin
      crc_message <= {ld_addr, ld_wdata};
      crc_bytes <= 3'd7;
    end else if (crc_bytes != '0) begin
      crc <= crc_next;
      crc_message <= crc_message << 8;
      crc_bytes <= crc_bytes - 3'd1;
    end

  // trigger mirror for the order check
  logic [27:0] buy_mirror [512];
  logic [27:0] sell_mirror [512];
  logic [27:0] buy_read;
  logic [27:0] sell_read;
  logic [8:0]  mirror_read_addr;
  logic        mirror_write;

  always_ff @(posedge clk) begin
    if (mirror_write && !ld_addr[0])
      buy_mirror[{!active_bank, ld_addr[8:1]}] <= ld_wdata[27:0];
    if (mirror_write && ld_addr[0])
      sell_mirror[{!active_bank, ld_addr[8:1]}] <= ld_wdata[27:0];
    buy_read <= buy_mirror[mirror_read_addr];
    sell_read <= sell_mirror[mirror_read_addr];
  end

  // operations in bus order
  typedef enum logic [2:0] {IDLE, WRITE, CRC_WAIT, SCAN, ANSWER} state_t;

  state_t      state;
  logic [63:0] categorical [2];
  logic [63:0] class_overflow;
  logic [9:0]  tree_count [2];
  logic [31:0] image_writes;
  logic [2:0]  check_result;
  logic [31:0] check_value;
  logic [8:0]  scan_index;
  logic        scan_bad;
  logic        scan_valid;
  logic        scan_last;
  logic [2:0]  result;

  assign result = {|(class_overflow & categorical[!active_bank]),
                   scan_bad || (scan_valid && signed'(buy_read) <= signed'(sell_read)),
                   ~crc != check_value};

  logic take;

  // hold the bus while the crc still digests the previous write
  assign ld_ready = state == IDLE && crc_bytes == '0;
  assign take = ld_valid && ld_ready;
  assign mw_valid = state == WRITE;
  assign mirror_read_addr = {!active_bank, scan_index[7:0]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      active_bank <= 1'b0;
      check_state <= CHECK_NONE;
      check_result <= '0;
      ld_rdata <= '0;
      ld_rerr <= 1'b0;
      mw_target <= '0;
      mw_addr <= '0;
      mw_data <= '0;
      check_value <= '0;
      scan_index <= '0;
      scan_bad <= 1'b0;
      image_writes <= '0;
      class_overflow <= '0;
      data_hi <= '0;
      ld_rvalid <= 1'b0;
      scan_valid <= 1'b0;
      scan_last <= 1'b0;
    end else begin
      ld_rvalid <= 1'b0;
      scan_valid <= state == SCAN && !scan_index[8];
      scan_last <= state == SCAN && scan_index[7:0] == 8'hff;

      case (state)
        IDLE:
          if (take) begin
            ld_rdata <= '0;
            ld_rerr <= 1'b0;
            state <= ANSWER;
            if (ld_write) begin
              if (ld_addr == DATA_HI)
                data_hi <= ld_wdata[3:0];

              else if (ld_addr == IMAGE_CRC) begin
                check_value <= ld_wdata;
                state <= CRC_WAIT;

              end else if (ld_addr == SWAP) begin
                if (check_state == CHECK_PASSED && !draining) begin
                  active_bank <= !active_bank;
                  check_state <= CHECK_NONE;
                  image_writes <= '0;
                  class_overflow <= '0;
                end else
                  ld_rerr <= 1'b1;

              end else if (ld_addr == IMAGE_RESTART) begin
                check_state <= CHECK_NONE;
                image_writes <= '0;
                class_overflow <= '0;

              end else if (window && mapped && !draining) begin
                check_state <= CHECK_NONE;
                image_writes <= image_writes + 32'd1;
                if (target == MW_SPLIT && ld_wdata[15:0] > 16'(CLASS_LIMIT))
                  class_overflow[ld_addr[13:8]] <= 1'b1;
                if (target == MW_KIND)
                  categorical[!active_bank][ld_addr[5:0]] <= ld_wdata[0];
                if (tree_count_item)
                  tree_count[!active_bank] <= ld_wdata[9:0];
                else begin
                  mw_target <= target;
                  mw_addr <= item_addr;
                  mw_data <= item_data;
                  state <= WRITE;
                end
              end else
                ld_rerr <= 1'b1;

            end else begin
              case (ld_addr)
                DATA_HI: ld_rdata <= {28'd0, data_hi};
                IMAGE_CRC: ld_rdata <= ~crc;
                TREE_COUNT: ld_rdata <= {22'd0, tree_count[active_bank]};
                IMAGE_WRITES: ld_rdata <= image_writes;
                CHECK_RESULT: ld_rdata <= {29'd0, check_result};
                SWAP, IMAGE_RESTART: ;
                default: ld_rerr <= 1'b1;
              endcase
            end
          end

        WRITE:
          if (mw_ready)
            state <= ANSWER;

        CRC_WAIT:
          if (crc_bytes == '0) begin
            scan_index <= '0;
            scan_bad <= 1'b0;
            state <= SCAN;
          end

        SCAN: begin
          if (!scan_index[8])
            scan_index <= scan_index + 9'd1;
          if (scan_valid && signed'(buy_read) <= signed'(sell_read))
            scan_bad <= 1'b1;
          if (scan_last) begin
            check_result <= result;
            check_state <= result == '0 ? CHECK_PASSED : CHECK_FAILED;
            state <= ANSWER;
          end
        end

        ANSWER: begin
          ld_rvalid <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  assign mw_bank = !active_bank;

  always_comb begin
    crc_start = take && ld_write && (ld_addr == DATA_HI || (window && mapped && !draining));
    crc_restart = take && ld_write
                  && (ld_addr == IMAGE_RESTART
                      || (ld_addr == SWAP && check_state == CHECK_PASSED && !draining));
    mirror_write = take && ld_write && window && mapped && !draining && target == MW_TRIGGER;
  end

endmodule
