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
  output logic [1:0]  bank_valid,
  output logic        model_valid,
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
  localparam int TREE_LIMIT = TREES_PER_LANE * LANES;

  // image window decode
  logic        window;
  logic        mapped;
  logic        tree_count_item;
  logic [2:0]  target;
  logic [15:0] item_addr;
  logic [35:0] item_data;
  logic [3:0]  data_hi;

  // node and leaf windows take a 6-bit lane field, of which lanes 35 to 63 are unmapped
  always_comb begin
    window = ld_addr[23:18] == 6'b0001_00;
    mapped = 1'b1;
    tree_count_item = 1'b0;
    target = MW_SPLIT;
    item_addr = {2'd0, ld_addr[13:0]};
    item_data = {4'd0, ld_wdata};
    case (ld_addr[17:14])
      4'd0: begin
        target = MW_SPLIT;
        item_data = {20'd0, ld_wdata[15:0]};
      end
      4'd1: begin
        target = MW_KIND;
        mapped = ld_addr[13:6] == '0;
        item_data = {35'd0, ld_wdata[0]};
      end
      4'd8, 4'd9: begin
        target = MW_NODE;
        mapped = ld_addr[14:9] < 6'(LANES);
        item_addr = {1'b0, ld_addr[14:0]};
        item_data = {data_hi, ld_wdata};
      end
      4'd12, 4'd13: begin
        target = MW_LEAF;
        mapped = ld_addr[14:9] < 6'(LANES);
        item_addr = {1'b0, ld_addr[14:0]};
        item_data = {18'd0, ld_wdata[17:0]};
      end
      4'd4: begin
        item_addr = {7'd0, ld_addr[8:0]};
        item_data = {8'd0, ld_wdata[27:0]};
        if (ld_addr[13:9] == 5'd0)
          target = MW_TRIGGER;
        else if (ld_addr[13:0] == 14'h0200) begin
          target = MW_BASE;
          item_addr = '0;
        end else if (ld_addr[13:0] == 14'h0201) begin
          target = MW_COUNT;
          tree_count_item = 1'b1;
          item_addr = '0;
          item_data = {26'd0, ld_wdata[9:0]};
        end else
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
  // is the drain rule. the loader keeps its own bank bit, because active_bank and
  // draining are placed near the units that use them.
  logic bank;
  logic shadow_busy;

  assign draining = in_flight[!active_bank] != '0;
  assign shadow_busy = in_flight[!bank] != '0;

  // operations in bus order; a request is decoded when taken and acted on a cycle later
  typedef enum logic [2:0] {IDLE, DECIDE, WRITE, CRC_WAIT, SCAN, ANSWER} state_t;
  typedef enum logic [2:0] {
    ITEM_OTHER, ITEM_DATA_HI, ITEM_CRC, ITEM_SWAP, ITEM_RESTART, ITEM_TREE_COUNT, ITEM_WRITES,
    ITEM_CHECK
  } item_t;

  state_t      state;
  logic        take;
  logic        decide;
  item_t       item;
  logic        request_write;
  logic [23:0] request_addr;
  logic [31:0] request_data;
  logic        image_write;
  logic        swap_allowed;
  logic        trigger_write;
  logic [63:0] categorical [2];
  logic [63:0] class_overflow;
  logic [9:0]  tree_count [2];
  logic [1:0]  kind_pulse;
  logic        tree_pulse;
  logic        class_pulse;
  logic        clear_pulse;
  logic        swap_now;
  logic [31:0] crc;
  logic [55:0] crc_message;
  logic [2:0]  crc_bytes;
  logic        crc_start;
  logic        crc_restart;
  logic [31:0] crc_next;

  // hold the bus while the crc still digests the previous write
  assign ld_ready = state == IDLE && crc_bytes == '0;
  assign take = ld_valid && ld_ready;
  assign decide = state == DECIDE;
  assign mw_valid = state == WRITE;
  assign mw_bank = !active_bank;
  assign swap_now = decide && request_write && item == ITEM_SWAP && swap_allowed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      item <= ITEM_OTHER;
      request_write <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
      image_write <= 1'b0;
      swap_allowed <= 1'b0;
      trigger_write <= 1'b0;
      mw_target <= '0;
      mw_addr <= '0;
      mw_data <= '0;
    end else if (take) begin
      case (ld_addr)
        DATA_HI: item <= ITEM_DATA_HI;
        IMAGE_CRC: item <= ITEM_CRC;
        SWAP: item <= ITEM_SWAP;
        IMAGE_RESTART: item <= ITEM_RESTART;
        TREE_COUNT: item <= ITEM_TREE_COUNT;
        IMAGE_WRITES: item <= ITEM_WRITES;
        CHECK_RESULT: item <= ITEM_CHECK;
        default: item <= ITEM_OTHER;
      endcase
      request_write <= ld_write;
      request_addr <= ld_addr;
      request_data <= ld_wdata;
      image_write <= window && mapped && !shadow_busy;
      swap_allowed <= check_state == CHECK_PASSED && !shadow_busy;
      trigger_write <= target == MW_TRIGGER;
      mw_target <= target;
      mw_addr <= item_addr;
      mw_data <= item_data;
    end

  // image table writes, decided at acceptance and done in the next cycle
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      kind_pulse <= '0;
      tree_pulse <= 1'b0;
      class_pulse <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++)
        kind_pulse[b] <= take && ld_write && window && mapped && !shadow_busy && target == MW_KIND
                         && 1'(b) == !bank;
      tree_pulse <= take && ld_write && window && mapped && !shadow_busy && tree_count_item;
      class_pulse <= take && ld_write && window && mapped && !shadow_busy && target == MW_SPLIT
                     && ld_wdata[15:0] > 16'(CLASS_LIMIT);
      clear_pulse <= take && ld_write
                     && (ld_addr == IMAGE_RESTART
                         || (ld_addr == SWAP && check_state == CHECK_PASSED && !shadow_busy));
    end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      if (kind_pulse[b])
        categorical[b][request_addr[5:0]] <= request_data[0];
    if (tree_pulse)
      tree_count[!bank] <= request_data[9:0];
  end

  // tree count written since the restart, and its whole value outside 1 to 560
  logic count_written;
  logic count_bad;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count_written <= 1'b0;
      count_bad <= 1'b0;
    end else if (clear_pulse) begin
      count_written <= 1'b0;
      count_bad <= 1'b0;
    end else if (tree_pulse) begin
      count_written <= 1'b1;
      count_bad <= request_data == '0 || request_data > 32'(TREE_LIMIT);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      class_overflow <= '0;
    else if (clear_pulse)
      class_overflow <= '0;
    else if (class_pulse)
      class_overflow[request_addr[13:8]] <= 1'b1;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      active_bank <= 1'b0;
    else if (swap_now)
      active_bank <= !active_bank;

  // a core reset can leave part of an image in the bank it makes active, so a bank
  // counts as valid only once a checked image has been swapped into it since the reset.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      bank_valid <= '0;
    else if (swap_now)
      bank_valid[!active_bank] <= 1'b1;

  assign model_valid = bank_valid[active_bank];

  // crc-32 over 7 bytes per image write, address then data, high byte first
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
      crc_message <= {request_addr, request_data};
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
    if (mirror_write && !request_addr[0])
      buy_mirror[{!bank, request_addr[8:1]}] <= request_data[27:0];
    if (mirror_write && request_addr[0])
      sell_mirror[{!bank, request_addr[8:1]}] <= request_data[27:0];
    buy_read <= buy_mirror[mirror_read_addr];
    sell_read <= sell_mirror[mirror_read_addr];
  end

  // image check: the mirror words pass two registers before and after the compare
  logic [31:0] image_writes;
  logic [5:0]  check_result;
  logic [31:0] check_value;
  logic [8:0]  scan_index;
  logic [2:0]  scan_valid;
  logic [2:0]  scan_last;
  logic [27:0] buy_word;
  logic [27:0] sell_word;
  logic        crossed;
  logic        scan_bad;
  logic [1:0]  class_conflict;
  logic        crc_mismatch;
  logic [5:0]  result;

  always_ff @(posedge clk) begin
    buy_word <= buy_read;
    sell_word <= sell_read;
    crossed <= signed'(buy_word) <= signed'(sell_word);
    for (int b = 0; b < 2; b++)
      class_conflict[b] <= |(class_overflow & categorical[b]);
    crc_mismatch <= ~crc != check_value;
  end

  assign result = {count_bad, !count_written, image_writes == '0, class_conflict[!bank],
                   scan_bad || (scan_valid[2] && crossed), crc_mismatch};
  assign mirror_read_addr = {!bank, scan_index[7:0]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      bank <= 1'b0;
      check_state <= CHECK_NONE;
      check_result <= '0;
      ld_rdata <= '0;
      ld_rerr <= 1'b0;
      check_value <= '0;
      scan_index <= '0;
      scan_bad <= 1'b0;
      image_writes <= '0;
      data_hi <= '0;
      ld_rvalid <= 1'b0;
      scan_valid <= '0;
      scan_last <= '0;
    end else begin
      ld_rvalid <= 1'b0;
      scan_valid <= {scan_valid[1:0], state == SCAN && !scan_index[8]};
      scan_last <= {scan_last[1:0], state == SCAN && scan_index[7:0] == 8'hff};

      case (state)
        IDLE:
          if (take)
            state <= DECIDE;

        DECIDE: begin
          ld_rdata <= '0;
          ld_rerr <= 1'b0;
          state <= ANSWER;
          if (request_write) begin
            if (item == ITEM_DATA_HI)
              data_hi <= request_data[3:0];

            else if (item == ITEM_CRC) begin
              check_value <= request_data;
              state <= CRC_WAIT;

            end else if (item == ITEM_SWAP) begin
              if (swap_allowed) begin
                bank <= !bank;
                check_state <= CHECK_NONE;
                image_writes <= '0;
              end else
                ld_rerr <= 1'b1;

            end else if (item == ITEM_RESTART) begin
              check_state <= CHECK_NONE;
              image_writes <= '0;

            end else if (image_write) begin
              check_state <= CHECK_NONE;
              image_writes <= image_writes + 32'd1;
              state <= WRITE;
            end else
              ld_rerr <= 1'b1;

          end else begin
            case (item)
              ITEM_DATA_HI: ld_rdata <= {28'd0, data_hi};
              ITEM_CRC: ld_rdata <= ~crc;
              ITEM_TREE_COUNT: ld_rdata <= {22'd0, tree_count[bank]};
              ITEM_WRITES: ld_rdata <= image_writes;
              ITEM_CHECK: ld_rdata <= {26'd0, check_result};
              ITEM_SWAP, ITEM_RESTART: ;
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
          if (scan_valid[2] && crossed)
            scan_bad <= 1'b1;
          if (scan_last[2]) begin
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

  always_comb begin
    crc_start = decide && request_write && (item == ITEM_DATA_HI || image_write);
    crc_restart = decide && request_write
                  && (item == ITEM_RESTART || (item == ITEM_SWAP && swap_allowed));
    mirror_write = decide && request_write && image_write && trigger_write;
  end

endmodule
