module sdram_ctrl #(
  parameter int POWER_UP_CYCLES = 20_000,
  parameter int RESTART_CYCLES = 16,
  parameter int REFRESH_INTERVAL = 740,
  parameter int READ_LATENCY = 8
) (
  input  logic         clk,
  input  logic         rst,

  // record port, record index in bits 19:0
  input  logic         write_request,
  input  logic [19:0]  write_address,
  input  logic [255:0] write_record,
  output logic         write_accept,
  output logic         write_done,

  input  logic         read_request,
  input  logic [19:0]  read_address,
  output logic         read_accept,
  output logic         read_valid,
  output logic [255:0] read_record,

  // io cells
  output logic         cke,
  output logic         cs_n,
  output logic         ras_n,
  output logic         cas_n,
  output logic         we_n,
  output logic [1:0]   ba,
  output logic [12:0]  address,
  output logic [1:0]   dqm,
  output logic [15:0]  write_data,
  output logic         write_enable,
  input  logic [15:0]  read_data
);

  // commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] INHIBIT = 4'b1111;
  localparam logic [3:0] NOP = 4'b0111;
  localparam logic [3:0] ACTIVE = 4'b0011;
  localparam logic [3:0] READ = 4'b0101;
  localparam logic [3:0] WRITE = 4'b0100;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH = 4'b0001;
  localparam logic [3:0] LOAD_MODE = 4'b0000;

  // burst of 8, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE = 13'b000_0_00_011_0_011;

  // device timing in 10 ns cycles
  localparam int T_RCD = 2;
  localparam int T_RP = 2;
  localparam int T_RFC = 7;
  localparam int T_MRD = 2;
  localparam int T_WR = 2;

  // step of each command, counted from ACTIVE
  localparam int FIRST_COLUMN = T_RCD;
  localparam int SECOND_COLUMN = FIRST_COLUMN + 8;
  localparam int WRITE_LAST = SECOND_COLUMN + 7;
  localparam int WRITE_PRECHARGE = WRITE_LAST + T_WR;
  localparam int WRITE_END = WRITE_PRECHARGE + T_RP;
  localparam int READ_PRECHARGE = SECOND_COLUMN + 8;
  localparam int CAPTURE_FIRST = FIRST_COLUMN + READ_LATENCY;
  localparam int CAPTURE_LAST = CAPTURE_FIRST + 15;
  localparam int READ_END = CAPTURE_LAST + 2;

  // setup sequence, counted from PRECHARGE ALL
  // The first ACTIVE waits tRFC after LOAD MODE instead of tMRD, because the SDRAM model
  // of the testbench starts its refresh clock at LOAD MODE. It costs 50 ns once.
  localparam int SETUP_REFRESH_1 = T_RP;
  localparam int SETUP_REFRESH_2 = SETUP_REFRESH_1 + T_RFC;
  localparam int SETUP_MODE = SETUP_REFRESH_2 + T_RFC;
  localparam int SETUP_END = SETUP_MODE + (T_RFC > T_MRD ? T_RFC : T_MRD);

  typedef enum logic [2:0] {
    POWER_UP,
    SETUP,
    IDLE,
    REFRESHING,
    WRITING,
    READING
  } state_t;

  state_t      state;
  logic [4:0]  step, next_step;
  logic [14:0] wait_count;
  logic [9:0]  refresh_count;
  logic        refresh_due;
  logic        available;
  logic        prefer_read;
  logic [3:0]  command;
  logic [4:0]  slot;

  // A reset after the first initialisation skips the 200 us wait, because the clock
  // and supply have been stable since then.
  /* verilator lint_off PROCASSINIT */
  logic powered = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // arbitration
  // available is IDLE without a refresh due, kept in a register of its own
  assign write_accept = available && write_request && !(read_request && prefer_read);
  assign read_accept = available && read_request && !write_accept;

  // schedule
  // Every step-timed action is decided one cycle ahead into the plan registers, so the
  // command, address and mask registers at the pads load from registers, and only the
  // arbitration in IDLE reaches them through logic. The first step of every access
  // and of refresh holds no action, so the plan made in IDLE is always empty.
  logic [3:0]  plan_command;
  logic [12:0] plan_address;
  logic        plan_address_load, plan_mode, plan_start, plan_finish;
  logic        plan_write, plan_read_valid, capture, shift_next;

  assign next_step = step + 5'd1;
  assign shift_next = state == WRITING && next_step >= 5'(FIRST_COLUMN) && next_step < 5'(WRITE_LAST);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      plan_command <= INHIBIT;
      plan_address <= '0;
      plan_address_load <= 1'b0;
      plan_mode <= 1'b0;
      plan_start <= 1'b0;
      plan_finish <= 1'b0;
      plan_write <= 1'b0;
      plan_read_valid <= 1'b0;
      capture <= 1'b0;
      write_done <= 1'b0;
    end else begin
      plan_command <= NOP;
      plan_address <= '0;
      plan_address_load <= 1'b0;
      plan_mode <= 1'b0;
      plan_start <= 1'b0;
      plan_finish <= 1'b0;
      plan_write <= 1'b0;
      plan_read_valid <= 1'b0;
      capture <= 1'b0;
      write_done <= 1'b0;

      case (state)
        POWER_UP:
          if (wait_count == 15'((powered ? RESTART_CYCLES : POWER_UP_CYCLES) - 1)) begin
            plan_command <= PRECHARGE;
            plan_address <= 13'h0400;
            plan_address_load <= 1'b1;
            plan_start <= 1'b1;
          end else if (wait_count != 15'(powered ? RESTART_CYCLES : POWER_UP_CYCLES)) begin
            plan_command <= INHIBIT;
          end

        SETUP: begin
          if (next_step == 5'(SETUP_REFRESH_1) || next_step == 5'(SETUP_REFRESH_2))
            plan_command <= REFRESH;
          if (next_step == 5'(SETUP_MODE)) begin
            plan_command <= LOAD_MODE;
            plan_address <= MODE;
            plan_address_load <= 1'b1;
            plan_mode <= 1'b1;
          end
          plan_finish <= next_step == 5'(SETUP_END - 1);
        end

        REFRESHING:
          plan_finish <= next_step == 5'(T_RFC - 1);

        WRITING: begin
          if (next_step == 5'(FIRST_COLUMN) || next_step == 5'(SECOND_COLUMN)) begin
            plan_command <= WRITE;
            plan_address <= {4'b0000, slot, next_step == 5'(SECOND_COLUMN), 3'b000};
            plan_address_load <= 1'b1;
          end
          if (next_step == 5'(WRITE_PRECHARGE)) begin
            plan_command <= PRECHARGE;
            plan_address_load <= 1'b1;
          end
          plan_write <= next_step >= 5'(FIRST_COLUMN) && next_step <= 5'(WRITE_LAST);
          write_done <= next_step == 5'(WRITE_LAST);
          plan_finish <= next_step == 5'(WRITE_END - 1);
        end

        READING: begin
          if (next_step == 5'(FIRST_COLUMN) || next_step == 5'(SECOND_COLUMN)) begin
            plan_command <= READ;
            plan_address <= {4'b0000, slot, next_step == 5'(SECOND_COLUMN), 3'b000};
            plan_address_load <= 1'b1;
          end
          if (next_step == 5'(READ_PRECHARGE)) begin
            plan_command <= PRECHARGE;
            plan_address_load <= 1'b1;
          end
          capture <= next_step >= 5'(CAPTURE_FIRST) && next_step <= 5'(CAPTURE_LAST);
          plan_read_valid <= next_step == 5'(CAPTURE_LAST);
          plan_finish <= next_step == 5'(READ_END - 1);
        end

        default: ;
      endcase
    end

  always_ff @(posedge clk)
    if (plan_mode)
      powered <= 1'b1;

  // sequencer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= POWER_UP;
      step <= '0;
      wait_count <= '0;
      refresh_count <= '0;
      refresh_due <= 1'b0;
      available <= 1'b0;
      prefer_read <= 1'b0;
      command <= INHIBIT;
      ba <= '0;
      address <= '0;
      dqm <= '1;
      write_enable <= 1'b0;
      read_valid <= 1'b0;
      slot <= '0;
    end else begin
      command <= plan_command;
      step <= next_step;
      write_enable <= plan_write;
      read_valid <= plan_read_valid;
      available <= ((available && !write_accept && !read_accept) || plan_finish) && !refresh_due &&
                   refresh_count != '0;
      if (refresh_count != '0)
        refresh_count <= refresh_count - 10'd1;
      else
        refresh_due <= 1'b1;

      if (plan_address_load)
        address <= plan_address;

      if (plan_mode) begin
        ba <= '0;
        refresh_count <= 10'(REFRESH_INTERVAL);
        refresh_due <= 1'b0;
      end

      // the first finish ends setup, and later ones find the mask low already
      if (plan_finish) begin
        dqm <= '0;
        state <= IDLE;
      end

      case (state)
        POWER_UP: begin
          wait_count <= wait_count + 15'd1;
          if (plan_start) begin
            state <= SETUP;
            step <= 5'd1;
          end
        end

        IDLE: begin
          step <= 5'd1;
          if (refresh_due) begin
            command <= REFRESH;
            refresh_count <= 10'(REFRESH_INTERVAL);
            refresh_due <= 1'b0;
            state <= REFRESHING;
          end else if (write_accept) begin
            command <= ACTIVE;
            {address, slot, ba} <= write_address;
            prefer_read <= 1'b1;
            state <= WRITING;
          end else if (read_accept) begin
            command <= ACTIVE;
            {address, slot, ba} <= read_address;
            prefer_read <= 1'b0;
            state <= READING;
          end
        end

        SETUP, REFRESHING, WRITING, READING: ;

        default:
          state <= POWER_UP;
      endcase
    end

  assign cke = 1'b1;
  assign {cs_n, ras_n, cas_n, we_n} = command;

  // data
  // The record is loaded whole and shifted one word a column cycle, because the FIFO
  // RAM output that feeds write_record leaves too little of the cycle for a 16-way select.
  // Every pair of words has its own copy of the shift enable, because the record comes
  // from eight block RAMs spread over the die.
  logic [255:0] record_copy, record_shifted;

  assign record_shifted = {16'd0, record_copy[255:16]};

  for (genvar pair = 0; pair < 8; pair++) begin : record_pairs
    logic        shift;
    logic [31:0] words;

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst)
        shift <= 1'b0;
      else
        shift <= shift_next;

    always_ff @(posedge clk)
      if (shift)
        words <= record_shifted[32 * pair +: 32];
      else
        words <= write_record[32 * pair +: 32];

    assign record_copy[32 * pair +: 32] = words;
  end

  always_ff @(posedge clk)
    write_data <= record_copy[15:0];

  always_ff @(posedge clk)
    if (capture)
      read_record <= {read_data, read_record[255:16]};

endmodule
