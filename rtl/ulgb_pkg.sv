package ulgb_pkg;

  // grid sizes
  localparam int NUM_PRB = 273;
  localparam int WORDS_PER_SYMBOL = 819;
  localparam int NUM_BANKS = 8;
  localparam int SYMBOLS_PER_SLOT = 14;

  // channel codes in a descriptor entry
  localparam logic [1:0] CHANNEL_PUSCH = 2'd0;
  localparam logic [1:0] CHANNEL_PUCCH = 2'd1;
  localparam logic [1:0] CHANNEL_SRS = 2'd2;

  // working configuration, copied from the ring domain
  typedef struct packed {
    logic [1:0] prio_pusch;
    logic [1:0] prio_pucch;
    logic [1:0] prio_srs;
    logic       l1_port2;
    logic       ptrs_k4;
    logic [1:0] ptrs_time;
    logic       ptrs_two_ports;
  } cfg_t;

  // one channel of a symbol command
  typedef struct packed {
    logic       alloc;
    logic       keep;
    logic [8:0] start;
    logic [8:0] len;
  } chan_cmd_t;

  // symbol command from the descriptor engine
  typedef struct packed {
    logic       buffer;
    logic [3:0] slot;
    logic [3:0] symbol;
    chan_cmd_t  pusch;
    logic       pusch_two_layers;
    logic       pusch_dmrs;
    logic       pusch_ptrs;
    logic       ptrs_k4;
    logic       ptrs_two_ports;
    logic       l1_port2;
    chan_cmd_t  pucch;
    chan_cmd_t  srs;
  } sym_cmd_t;

  // status snapshot returned to the ring domain
  typedef struct packed {
    logic [15:0] symbols;
    logic [15:0] drops;
    logic [15:0] rejects;
    logic [7:0]  late_tables;
    logic [7:0]  table_errors;
    logic [15:0] frame_errors;
    logic [4:0]  frame_error_seen;
    logic        waiting;
  } status_t;

endpackage
