package ctrl_pkg;

  // transfer events, dispatcher to in-flight table
  typedef struct packed {
    logic              start;    // start word taken, else transfer ended
    zstd_pkg::tag_t    tag;
    zstd_pkg::status_t status;   // with an end
    logic [1:0]        engine;
    zstd_pkg::epoch_t  epoch;
  } transfer_event_t;

  // counter snapshots, in register order from FRAMES_IN
  localparam int COUNT_FRAMES_IN  = 0;
  localparam int COUNT_GOOD       = 1;
  localparam int COUNT_UNCHECKED  = 2;
  localparam int COUNT_ERROR      = 3;
  localparam int COUNT_LOSSES     = 4;
  localparam int COUNT_CRC_ERRORS = 5;
  localparam int COUNT_WATCHDOGS  = 6;
  localparam int COUNTERS         = 7;

  localparam int LOG_DEPTH = 16;

  typedef struct packed {
    zstd_pkg::tag_t    tag;
    zstd_pkg::status_t status;
    logic [1:0]        engine;
  } log_entry_t;

endpackage
