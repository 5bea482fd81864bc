package rsm_pkg;

  // sources of segments and beats
  localparam logic [1:0] SOURCE_A = 2'd0;
  localparam logic [1:0] SOURCE_B = 2'd1;
  localparam logic [1:0] SOURCE_REPLAY = 2'd2;

  // in-flight entries of the connection engine
  localparam int FLIGHT_ENTRIES = 7;

  // lock states of the frame resynchronizer
  localparam logic [1:0] LOCK_HUNT = 2'd0;
  localparam logic [1:0] LOCK_VERIFY = 2'd1;
  localparam logic [1:0] LOCK_LOCKED = 2'd2;

  // frame fields of a connection, kept in its state word
  typedef struct packed {
    logic [11:0] offset;
    logic [9:0]  length;
    logic [1:0]  lock;
    logic [1:0]  phase;
    logic [31:0] crc;
    logic [5:0]  hunt;
  } frame_t;

  // state word, 128 bits
  typedef struct packed {
    logic        valid;
    logic [23:0] signature;
    logic [31:0] expected;
    frame_t      frame;
    logic        open;
    logic [5:0]  spare;
  } state_t;

  // hole record, four to a 256-bit hole word
  typedef struct packed {
    logic [23:0] hole_end;
    logic [23:0] run_end;
    logic [7:0]  first;
    logic [7:0]  next;
  } hole_t;

  // descriptor word, 64 bits
  typedef struct packed {
    logic [31:0] sequence_number;
    logic [13:0] length;
    logic [7:0]  next;
    logic [7:0]  connection;
    logic        valid;
    logic        spare;
  } descriptor_t;

  // segment header from an ingress port or the replay port
  typedef struct packed {
    logic [1:0]  source;
    logic        port;
    logic [7:0]  index;
    logic [23:0] signature;
    logic [31:0] sequence_number;
    logic [13:0] length;
    logic [8:0]  handle;
  } segment_t;

  // payload beat, lanes aligned to the stream (lane = sequence mod 32)
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic         error;
  } beat_t;

  typedef enum logic [1:0] {
    ACTION_DROP = 2'd0,
    ACTION_FORWARD = 2'd1,
    ACTION_PARK = 2'd2
  } action_t;

  // classification result, one per segment, in each source's order
  typedef struct packed {
    logic [1:0]  source;
    action_t     action;
    logic [8:0]  connection;
    logic [31:0] sequence_number;
    logic [31:0] keep_from;
    logic [31:0] keep_to;
    logic [8:0]  handle;
    logic        fresh;
    logic        resync;
    frame_t      frame;
  } decision_t;

  // end of a decided segment at the merge
  typedef struct packed {
    logic [1:0] source;
    logic       error;
  } segment_end_t;

  // beat on the frame path
  typedef struct packed {
    logic [1:0]   source;
    logic [8:0]   connection;
    logic [255:0] data;
    logic [31:0]  keep;
    logic         first;
    logic         last;
    logic         error;
    logic         replayed;
    logic         fresh;
    logic         resync;
    frame_t       frame;
  } frame_beat_t;

  // frame fields handed back at the end of a forwarded segment
  typedef struct packed {
    logic [1:0] source;
    logic [8:0] connection;
    logic       error;
    frame_t     frame;
  } frame_return_t;

  // beat on the park path
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic         error;
    logic [8:0]   handle;
    logic [8:0]   connection;
    logic [31:0]  sequence_number;
    logic [13:0]  length;
  } park_beat_t;

endpackage
