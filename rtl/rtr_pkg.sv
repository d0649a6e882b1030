// Lopburi-RTR shared parameters, flit layout and register map
package rtr_pkg;

  // sizing parameter: entries per virtual channel (accepted range 2 to 6)
  parameter int BUFFER_DEPTH = 5;

  parameter int NUM_PORTS = 7;
  parameter int NUM_VCS = 3;
  parameter int NUM_INPUT_VCS = NUM_PORTS * NUM_VCS;
  parameter int NUM_TILES = 8;
  parameter int FLIT_WIDTH = 72;
  parameter int DATA_WIDTH = 64;
  parameter int COORD_WIDTH = 8;
  parameter int CREDIT_WIDTH = $clog2(BUFFER_DEPTH + 1);

  // port numbering inside a tile
  parameter int PORT_NORTH = 0;
  parameter int PORT_SOUTH = 1;
  parameter int PORT_EAST = 2;
  parameter int PORT_WEST = 3;
  parameter int PORT_EAST_EXPRESS = 4;
  parameter int PORT_WEST_EXPRESS = 5;
  parameter int PORT_LOCAL = 6;

  // x distance at which a packet takes the express link
  parameter int EXPRESS_DISTANCE = 4;

  // sideband fields
  parameter int SB_CLASS_LSB = 64;
  parameter int SB_TYPE_LSB = 66;
  parameter int SB_USER_LSB = 68;

  typedef enum logic [1:0] {
    FLIT_HEAD = 2'd0,
    FLIT_BODY = 2'd1,
    FLIT_TAIL = 2'd2,
    FLIT_SINGLE = 2'd3
  } flit_type_t;

  // head flit data fields
  parameter int HEAD_DEST_X_LSB = 0;
  parameter int HEAD_DEST_Y_LSB = 8;
  parameter int HEAD_MID_X_LSB = 16;
  parameter int HEAD_MID_Y_LSB = 24;
  parameter int HEAD_LEFT_ROW_BIT = 32;
  parameter int HEAD_PAYLOAD_LSB = 33;

  // routing modes
  typedef enum logic [1:0] {
    MODE_ADAPTIVE = 2'd0,
    MODE_MINIMAL = 2'd1,
    MODE_VALIANT = 2'd2,
    MODE_ADAPTIVE_ALT = 2'd3
  } route_mode_t;

  // configuration set as the core sees it
  typedef struct packed {
    logic enable;
    route_mode_t mode;
    logic [3:0] valiant_bias;
    logic [3:0] row_threshold;
    logic [3:0] row_penalty;
    logic [COORD_WIDTH-1:0] wafer_x_max;
    logic [COORD_WIDTH-1:0] wafer_y_max;
    logic [15:0] lfsr_seed;
    logic [COORD_WIDTH-1:0] row_x_base;
    logic [COORD_WIDTH-1:0] row_y;
  } tile_config_t;

  // configuration ring frame
  parameter int RING_WIDTH = 52;
  parameter int RING_DATA_LSB = 0;
  parameter int RING_ADDR_LSB = 32;
  parameter int RING_NODE_LSB = 40;
  parameter int RING_ROW_LSB = 44;
  parameter int RING_OP_LSB = 50;

  typedef enum logic [1:0] {
    RING_READ = 2'd0,
    RING_WRITE = 2'd1,
    RING_UPDATE = 2'd2,
    RING_RESPONSE = 2'd3
  } ring_op_t;

  typedef struct packed {
    ring_op_t op;
    logic [5:0] row;
    logic [3:0] node;
    logic [7:0] addr;
    logic [31:0] data;
  } ring_frame_t;

  parameter logic [5:0] RING_ROW_HERE = 6'h3f;
  parameter logic [3:0] RING_NODE_MASTER = 4'd0;
  parameter logic [3:0] RING_NODE_ALL = 4'hf;

  // tile registers on the ring side
  parameter logic [7:0] REG_CTRL = 8'h00;
  parameter logic [7:0] REG_ADAPT = 8'h01;
  parameter logic [7:0] REG_EXTENT = 8'h02;
  parameter logic [7:0] REG_SEED = 8'h03;
  parameter logic [7:0] REG_COMMITTED = 8'h08;
  parameter logic [7:0] REG_STATUS_CMD = 8'h10;
  parameter logic [7:0] REG_STATUS_DATA = 8'h11;
  parameter logic [7:0] REG_STATUS_STATE = 8'h12;

  // row registers in the ring master
  parameter logic [7:0] REG_ROW_X_BASE = 8'h00;
  parameter logic [7:0] REG_ROW_Y = 8'h01;
  parameter logic [7:0] REG_ROW_ID = 8'h02;

  // status commands and core-side status addresses
  typedef enum logic [1:0] {
    STATUS_READ = 2'd0,
    STATUS_SNAPSHOT = 2'd1,
    STATUS_CLEAR_ERRORS = 2'd2,
    STATUS_NONE = 2'd3
  } status_op_t;

  parameter logic [7:0] STATUS_FLITS_OUT = 8'h00;
  parameter logic [7:0] STATUS_CYCLES = 8'h07;
  parameter logic [7:0] STATUS_VC_WRITES = 8'h08;
  parameter logic [7:0] STATUS_CREDIT_ERROR = 8'h20;
  parameter logic [7:0] STATUS_SHADOW = 8'h21;
  parameter logic [7:0] STATUS_IDENTITY = 8'h22;

  // reset and start-up timing, in core clock cycles
  parameter int RESET_RELEASE_SKEW = 16;
  parameter int INITIAL_CREDIT_WAIT = 64;

endpackage
