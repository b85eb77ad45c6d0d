// verilator lint_off UNUSEDPARAM
package tenorite_pkg;

  localparam int INSTRUMENTS = 256;
  localparam int FEATURES = 64;
  localparam int LANES = 35;
  localparam int TREES_PER_LANE = 16;
  localparam int DEPTH = 5;
  localparam int TOKEN_PERIOD = 187;
  localparam int GAP_WINDOW = 1875;

  // the feature engine's sequence copies, each with its own admission valid and beat
  // number, and the copies of the book's one-hot beat strobes for its row register
  localparam int FE_SEQUENCE_COPIES = 13;
  localparam int ROW_TAKE_COPIES = 3;

  // message types
  localparam logic [3:0] KIND_HEARTBEAT = 4'd0;
  localparam logic [3:0] KIND_LEVEL = 4'd1;
  localparam logic [3:0] KIND_TRADE = 4'd2;
  localparam logic [3:0] KIND_CLEAR = 4'd3;

  // model write targets
  localparam logic [2:0] MW_SPLIT = 3'd0;
  localparam logic [2:0] MW_KIND = 3'd1;
  localparam logic [2:0] MW_NODE = 3'd2;
  localparam logic [2:0] MW_LEAF = 3'd3;
  localparam logic [2:0] MW_TRIGGER = 3'd4;
  localparam logic [2:0] MW_BASE = 3'd5;
  localparam logic [2:0] MW_COUNT = 3'd6;

  typedef struct packed {
    logic [63:0] chan_seq;
    logic [31:0] inst_seq;
    logic [31:0] price;
    logic [31:0] qty;
    logic [23:0] arrival_ts;
    logic [15:0] session;
    logic [7:0]  instrument;
    logic        inst_hi;
    logic [3:0]  kind;
    logic        side;
    logic [1:0]  level;
    logic        feed;
  } msg_t;

  typedef struct packed {
    logic [31:0] eval_no;
    logic [63:0] as_of;
    logic [23:0] arrival_ts;
    logic [7:0]  instrument;
    logic        bank;
    logic        gapped;
  } eval_meta_t;

  // top of book, carried beside the metadata for the order price
  typedef struct packed {
    logic [31:0] bid0;
    logic [31:0] ask0;
    logic        bid0_ok;
    logic        ask0_ok;
  } top_t;

endpackage
