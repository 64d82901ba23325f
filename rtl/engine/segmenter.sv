module segmenter
  import zstd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         out_valid,
  output logic         out_ready,
  input  logic [63:0]  out_data,
  input  logic [3:0]   out_count,
  input  logic         out_end,
  input  logic [3:0]   out_status,
  input  logic [31:0]  out_checksum,
  input  logic         out_has_checksum,
  input  logic [5:0]   out_tag,
  input  logic [2:0]   out_epoch,

  output logic         wr_word_valid,
  output logic [63:0]  wr_word,
  output logic         wr_close,
  output logic [63:0]  wr_header,
  output logic         wr_abort,
  input  logic         wr_room
);

  typedef enum logic [2:0] {S_START, S_RUN, S_FLUSH, S_HASH, S_CLOSE} state_t;

  state_t           state;
  logic [23:0][7:0] buffer;
  logic [4:0]       fill;
  logic [19:0]      total;
  tag_t             tag;
  epoch_t           epoch;
  status_t          end_status, final_status;
  logic [31:0]      checksum;
  logic             has_checksum;

  // open segment
  logic             segment_open, segment_first;
  logic [7:0]       segment_words;
  logic [10:0]      segment_bytes;
  logic [3:0]       segment_index;

  // packing into 64-bit words
  logic       word_ready, partial, emit, accept;
  logic [4:0] insert_at;
  logic [3:0] word_bytes;
  logic [63:0] word;

  // two packed words wait for the fifo, so the packer never sees the segment decisions
  logic [1:0][63:0] waiting;
  logic [1:0][3:0]  waiting_bytes;
  logic [1:0]       waiting_count;
  logic             close_full, take;

  assign word_ready = state == S_RUN ? fill >= 5'd8 : state == S_FLUSH && fill != 0;
  assign partial    = fill < 5'd8;
  assign word_bytes = partial ? fill[3:0] : 4'd8;
  assign emit       = word_ready && waiting_count != 2'd2;
  assign out_ready  = state == S_RUN && fill <= 5'd8;
  assign accept     = out_valid && out_ready;
  assign insert_at  = emit ? fill - 5'd8 : fill;
  assign close_full = waiting_count != 0 && segment_open && segment_words == 8'd128;
  assign take       = waiting_count != 0 && !close_full && (segment_open || wr_room);

  always_ff @(posedge clk) begin
    if (take) begin
      waiting[0]       <= waiting[1];
      waiting_bytes[0] <= waiting_bytes[1];
    end
    if (emit) begin
      waiting[waiting_count - {1'b0, take}]       <= word;
      waiting_bytes[waiting_count - {1'b0, take}] <= word_bytes;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word[8*i +: 8] = 4'(i) < word_bytes ? buffer[i] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 24; slot++) begin
      logic [4:0] source;
      source = 5'(slot) - insert_at;
      if (accept && !out_end && 5'(slot) >= insert_at && source < 5'(out_count)) begin
        buffer[slot] <= out_data[8*source[2:0] +: 8];
      end else if (emit) begin
        buffer[slot] <= slot < 16 ? buffer[slot + 8] : 8'd0;
      end
    end
  end

  // checksum
  logic        hash_start, hash_finish, hash_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] digest;
  /* verilator lint_on UNUSEDSIGNAL */

  assign hash_start  = state == S_START;
  assign hash_finish = state == S_FLUSH && fill == 0;

  xxh64 checksum_unit (
    .clk, .rst,
    .start(hash_start),
    .word_valid(emit), .word, .word_partial(partial),
    .finish(hash_finish), .length(total),
    .done(hash_done), .digest
  );

  always_comb begin
    final_status = end_status;
    if (end_status == ST_GOOD) begin
      if (!has_checksum)                   final_status = ST_UNCHECKED;
      else if (digest[31:0] != checksum)   final_status = ST_CHECKSUM;
    end
  end

  // fifo write port
  logic close_last;
  assign close_last    = state == S_CLOSE && waiting_count == 0 && (segment_open || wr_room);
  assign wr_word_valid = take;
  assign wr_word       = waiting[0];
  assign wr_close      = close_full || close_last;
  assign wr_header     = segment_header(tag, close_full ? 11'd1024 : segment_bytes, segment_first,
                                        close_last, close_last ? final_status : ST_GOOD,
                                        segment_index, epoch);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= S_START;
      fill          <= '0;
      total         <= '0;
      tag           <= '0;
      epoch         <= '0;
      end_status    <= ST_GOOD;
      checksum      <= '0;
      has_checksum  <= 1'b0;
      segment_open  <= 1'b0;
      segment_first <= 1'b1;
      segment_words <= '0;
      segment_bytes <= '0;
      segment_index <= '0;
      waiting_count <= '0;
      wr_abort      <= 1'b1;
    end else begin
      wr_abort <= 1'b0;

      if (accept) begin
        tag   <= out_tag;
        epoch <= out_epoch;
      end

      fill <= insert_at + ((accept && !out_end) ? 5'(out_count) : 5'd0);
      if (emit && partial) fill <= '0;
      if (accept && !out_end) total <= total + 20'(out_count);

      waiting_count <= waiting_count + {1'b0, emit} - {1'b0, take};

      if (take) begin
        segment_open  <= 1'b1;
        segment_words <= segment_words + 8'd1;
        segment_bytes <= segment_bytes + 11'(waiting_bytes[0]);
      end

      if (close_full) begin
        segment_open  <= 1'b0;
        segment_first <= 1'b0;
        segment_words <= '0;
        segment_bytes <= '0;
        segment_index <= segment_index + 4'd1;
      end

      case (state)
        S_START: begin
          total         <= '0;
          segment_open  <= 1'b0;
          segment_first <= 1'b1;
          segment_words <= '0;
          segment_bytes <= '0;
          segment_index <= '0;
          state         <= S_RUN;
        end
        S_RUN: begin
          if (accept && out_end) begin
            end_status   <= status_t'(out_status);
            checksum     <= out_checksum;
            has_checksum <= out_has_checksum;
            state        <= S_FLUSH;
          end
        end
        S_FLUSH: if (hash_finish) state <= S_HASH;
        S_HASH:  if (hash_done) state <= S_CLOSE;
        default: if (close_last) state <= S_START;
      endcase
    end
  end

endmodule
