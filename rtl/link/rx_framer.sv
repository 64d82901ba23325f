module rx_framer #(
  parameter int ERROR_LIMIT = 4,
  parameter int QUIET_WORDS = 4096
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                link_reset,
  input  logic                aligned,
  input  logic [31:0]         word,
  output logic                realign,

  output logic                start,
  output zstd_pkg::tag_t      start_tag,
  output logic [13:0]         start_length,
  output logic                data_valid,
  output logic [11:0]         data_index,
  output logic [31:0]         data_word,
  output logic                finish,
  output logic                crc_good,
  output logic                cancel
);

  import zstd_pkg::*;

  function automatic logic [7:0] crc8(logic [23:0] data);
    logic [7:0] crc = '0;
    for (int i = 23; i >= 0; i--) crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  // CRC-32, reflected, bit 0 of the word first. The update is linear in the CRC and the word, so
  // each result bit is the parity of a constant selection of the 64 inputs.
  function automatic logic [31:0] crc32_serial(logic [31:0] crc, logic [31:0] data);
    for (int i = 0; i < 32; i++) crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return crc;
  endfunction

  function automatic logic [2047:0] crc32_rows();
    logic [2047:0] rows;
    logic [63:0]   unit;
    logic [31:0]   result;
    rows = '0;
    for (int b = 0; b < 64; b++) begin
      unit   = 64'd1 << b;
      result = crc32_serial(unit[31:0], unit[63:32]);
      for (int j = 0; j < 32; j++) rows[64 * j + b] = result[j];
    end
    return rows;
  endfunction

  localparam logic [2047:0] CRC32_ROWS = crc32_rows();
  localparam logic [31:0]   CRC32_START = crc32_serial(32'hFFFF_FFFF, 32'h0);

  function automatic logic [31:0] crc32(logic [31:0] crc, logic [31:0] data);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) result[j] = ^({data, crc} & CRC32_ROWS[64 * j +: 64]);
    return result;
  endfunction

  typedef enum logic [1:0] {S_IDLE, S_DATA, S_CRC, S_END} state_t;

  localparam int ERROR_BITS = $clog2(ERROR_LIMIT + 1);
  localparam int QUIET_BITS = $clog2(QUIET_WORDS + 1);

  state_t      state;
  logic [11:0] last_index, next_index;
  logic [31:0] crc;
  logic        idle_b_due, idle_known;
  logic [31:0] crc_data, crc_received;
  logic        crc_load, crc_update, crc_match;
  logic [31:0] word_held;
  logic        is_idle_a, is_idle_b, is_idle, start_ok, data_last;
  logic [11:0] last_data_index;
  logic        framing_error, idle_error, crc_error;

  // input stage
  // The word and its compares are registered as they arrive from the aligner, and the state
  // machine runs on the held copy. The route from the aligner then ends at a flop, at the cost of
  // one more cycle on every framer output.
  always_ff @(posedge clk) begin
    word_held <= word;
    is_idle_a <= word == RX_IDLE_A;
    is_idle_b <= word == RX_IDLE_B;
    start_ok  <= word[31:28] == START_MARKER && crc8(word[31:8]) == word[7:0] && word[21:8] != '0;
  end

  assign is_idle   = is_idle_a || is_idle_b;
  assign data_last = next_index == last_index;

  // last data index, at least 29
  // The index is taken as (length - 1) / 4 for lengths over 116 bytes, which needs no rounding
  // adder and stays right up to a length of 16,383.
  assign last_data_index = word_held[21:8] <= 14'd116 ? 12'd29
                                                      : 12'((word_held[21:8] - 14'd1) >> 2);

  assign framing_error = aligned && ((state == S_IDLE && !is_idle && !start_ok)
                                  || (state == S_END && !is_idle));
  assign idle_error    = aligned && state == S_IDLE && is_idle && idle_known && is_idle_b != idle_b_due;
  assign crc_match     = ~crc == crc_received;
  assign crc_error     = aligned && state == S_END && !crc_match;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= S_IDLE;
      idle_known <= 1'b0;
      idle_b_due <= 1'b0;
      start      <= 1'b0;
      data_valid <= 1'b0;
      finish     <= 1'b0;
      cancel     <= 1'b0;
    end else begin
      start      <= 1'b0;
      data_valid <= 1'b0;
      finish     <= 1'b0;
      cancel     <= 1'b0;

      if (link_reset || !aligned || framing_error) begin
        cancel     <= state != S_IDLE;
        state      <= S_IDLE;
        idle_known <= 1'b0;
      end else begin
        case (state)
          S_IDLE: begin
            if (is_idle) begin
              idle_known <= 1'b1;
              idle_b_due <= is_idle_a;
            end else begin
              start <= 1'b1;
              state <= S_DATA;
            end
          end
          S_DATA: begin
            data_valid <= 1'b1;
            if (data_last) state <= S_CRC;
          end
          S_CRC: state <= S_END;
          default: begin
            finish     <= 1'b1;
            state      <= S_IDLE;
            idle_known <= 1'b1;
            idle_b_due <= is_idle_a;
          end
        endcase
      end
    end
  end

  // transfer fields and CRC
  // The word's part of the CRC update is formed in the input stage, beside the held word, and
  // meets the CRC's part only at the last XOR. The CRC holds the whole transfer from the CRC
  // word's cycle on and is compared in the idle word's cycle.
  assign crc_load   = state == S_IDLE;
  assign crc_update = state == S_IDLE || state == S_DATA;

  always_ff @(posedge clk) begin
    crc_data <= crc32(32'h0, word);
    if (crc_update) crc <= (crc_load ? CRC32_START : crc32(crc, 32'h0)) ^ crc_data;

    case (state)
      S_IDLE: begin
        start_tag    <= word_held[27:22];
        start_length <= word_held[21:8];
        last_index   <= last_data_index;
        next_index   <= '0;
      end
      S_DATA: begin
        data_word  <= word_held;
        data_index <= next_index;
        next_index <= next_index + 1'b1;
      end
      S_CRC:   crc_received <= word_held;
      default: crc_good     <= crc_match;
    endcase
  end

  // error threshold
  // CRC-32 mismatches, idle words out of turn and IDLE_B straight after a CRC word count against
  // the link. ERROR_LIMIT of them with no good transfer and no quiet run of QUIET_WORDS words
  // between them lose the alignment.
  logic [ERROR_BITS-1:0] errors;
  logic [ERROR_BITS:0]   counted;
  logic [QUIET_BITS-1:0] quiet;
  logic                  crc_failed, crc_passed, crc_idle_b;

  // The CRC verdict reaches the count a cycle late, off the compare. IDLE_B after the CRC word is
  // held back with it, so a good transfer clears the count before its slip is counted, and up to
  // three errors can land in one cycle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc_failed <= 1'b0;
      crc_passed <= 1'b0;
      crc_idle_b <= 1'b0;
    end else begin
      crc_failed <= crc_error;
      crc_passed <= aligned && state == S_END && crc_match;
      crc_idle_b <= aligned && state == S_END && is_idle_b;
    end
  end

  assign counted = (crc_passed ? '0 : (ERROR_BITS + 1)'(errors))
                 + (ERROR_BITS + 1)'(idle_error) + (ERROR_BITS + 1)'(crc_failed) + (ERROR_BITS + 1)'(crc_idle_b);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      errors  <= '0;
      quiet   <= '0;
      realign <= 1'b0;
    end else begin
      realign <= 1'b0;
      if (link_reset || !aligned) begin
        errors <= '0;
        quiet  <= '0;
      end else if (framing_error) begin
        realign <= 1'b1;
      end else if (idle_error || crc_failed || crc_idle_b) begin
        quiet <= '0;
        if (counted >= (ERROR_BITS + 1)'(ERROR_LIMIT)) begin
          realign <= 1'b1;
          errors  <= '0;
        end else begin
          errors <= ERROR_BITS'(counted);
        end
      end else if (crc_passed || quiet == QUIET_BITS'(QUIET_WORDS)) begin
        errors <= '0;
        quiet  <= '0;
      end else begin
        quiet <= quiet + 1'b1;
      end
    end
  end

endmodule
