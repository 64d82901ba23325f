package huf_pkg;

  import zstd_pkg::fbyte_t, zstd_pkg::page_t, zstd_pkg::FRAME_PAGES;

  localparam int MAX_CODE_BITS = 11;
  localparam int BLOCKS_AHEAD  = 8;

  typedef enum logic [1:0] {JOB_HUFFMAN, JOB_RAW, JOB_FILL} job_mode_t;

  // one stream's share of a block
  typedef struct packed {
    job_mode_t               mode;
    logic [14:0]             count;
    fbyte_t                  first_byte;
    fbyte_t                  end_byte;   // exclusive
    page_t [FRAME_PAGES-1:0] pages;
    logic                    table_set;
    logic [7:0]              fill_byte;
    logic                    error;
  } huf_job_t;

  // one weight of a table, indexed by code length
  typedef struct packed {
    logic        enable;
    logic [10:0] start;    // first code, left aligned to 11 bits
    logic [7:0]  offset;   // rank minus first code in units of this length
  } length_param_t;

endpackage
