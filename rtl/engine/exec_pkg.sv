package exec_pkg;

  import zstd_pkg::*;

  typedef enum logic [1:0] {
    CMD_SEQUENCE,
    CMD_BLOCK_END,
    CMD_FRAME_START,
    CMD_FRAME_END
  } command_kind_t;

  // field use per kind:
  //   sequence     literal_length, match_length, offset
  //   block end    literal_length (the block's literal count), status, drain, format, over
  //   frame start  literal_length (content size), tag, epoch, has_checksum, has_content_size
  //   frame end    checksum, status
  typedef struct packed {
    command_kind_t kind;
    logic [14:0]   literal_length;
    logic [14:0]   match_length;
    logic [14:0]   offset;
    logic [31:0]   checksum;
    status_t       status;
    tag_t          tag;
    epoch_t        epoch;
    logic          drain;
    logic          format;
    logic          over;
    logic          has_checksum;
    logic          has_content_size;
  } command_t;

endpackage
