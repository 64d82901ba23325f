module exec_intake
  import zstd_pkg::*;
  import exec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  block_desc_t          desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 desc_valid,
  output logic                 desc_ready,

  input  logic [1:0]           seq_valid,
  output logic                 seq_ready,
  input  logic [1:0][16:0]     seq_ll,
  input  logic [1:0][16:0]     seq_ml,
  input  logic [1:0][16:0]     seq_of,
  input  logic                 seq_block_done,
  input  logic                 seq_error,

  output command_t [1:0]       head,
  output logic [1:0]           head_valid,
  input  logic [1:0]           pop
);

  localparam int DEPTH = 4;

  typedef logic [19:0] tally_t;

  typedef struct packed {
    logic [2:0][16:0] repeats;
    logic [16:0]      offset;
  } resolved_t;

  typedef struct packed {
    tally_t position;
    tally_t literals;
    logic   format;
    logic   over;
  } checked_t;

  // repeat offsets, RFC 8878 section 3.1.1.5
  function automatic resolved_t resolve(logic [2:0][16:0] repeats, logic [16:0] literal_length,
                                        logic [16:0] value);
    resolved_t  result;
    logic [1:0] index;
    result.repeats = repeats;
    result.offset  = '0;
    index          = value[1:0] - 2'd1 + {1'b0, literal_length == 0};
    if (value > 17'd3) begin
      result.offset  = value - 17'd3;
      result.repeats = {repeats[1], repeats[0], result.offset};
    end else if (value != 0) begin
      case (index)
        2'd0: result.offset = repeats[0];
        2'd1: begin
          result.offset  = repeats[1];
          result.repeats = {repeats[2], repeats[0], repeats[1]};
        end
        2'd2: begin
          result.offset  = repeats[2];
          result.repeats = {repeats[1], repeats[0], repeats[2]};
        end
        default: begin
          result.offset  = repeats[0] - 17'd1;
          result.repeats = {repeats[1], repeats[0], result.offset};
        end
      endcase
    end
    return result;
  endfunction

  function automatic tally_t saturate(logic [20:0] value);
    return value[20] ? '1 : value[19:0];
  endfunction

  function automatic checked_t check(tally_t position, tally_t literals, logic [14:0] literal_count,
                                     logic [16:0] literal_length, logic [16:0] match_length,
                                     logic [16:0] offset);
    checked_t result;
    tally_t   match_start;
    result.literals = saturate({1'b0, literals} + 21'(literal_length));
    match_start     = saturate({1'b0, position} + 21'(literal_length));
    result.position = saturate({1'b0, match_start} + 21'(match_length));
    result.format   = result.literals > tally_t'(literal_count) || offset == 0 ||
                      tally_t'(offset) > match_start;
    result.over     = result.position > tally_t'(MAX_CONTENT);
    return result;
  endfunction

  // command queue
  command_t                 queue [DEPTH];
  logic [1:0]               read_index, write_index;
  logic [2:0]               count;
  logic [2:0]               free;
  command_t [1:0]           push_command;
  logic [1:0]               push;

  assign free          = 3'(DEPTH) - count;
  assign head[0]       = queue[read_index];
  assign head[1]       = queue[read_index + 2'd1];
  assign head_valid[0] = count != 0;
  assign head_valid[1] = count > 1;

  // block state
  logic             in_block;
  logic [14:0]      literal_count;
  tally_t           position, literals;
  logic             block_format, block_over, block_fail, frame_fail;
  logic [2:0][16:0] repeats;
  logic             end_pending;
  command_t         end_hold;

  // two sequences a cycle, the second resolved after the first
  logic      transfer;
  logic      lane0, lane1;
  resolved_t resolved0, resolved1;
  checked_t  checked0, checked1;
  logic      keep0, keep1;
  logic      fail_after;
  tally_t    position_after, literals_after, tail_position;
  logic      format_after, over_after;
  command_t  sequence0, sequence1, block_end;

  assign seq_ready = in_block && !end_pending && free >= 3'd2;
  assign transfer  = seq_ready && (seq_valid[0] || seq_block_done);
  assign lane0     = transfer && seq_valid[0];
  assign lane1     = transfer && seq_valid[0] && seq_valid[1];

  always_comb begin
    resolved0 = resolve(repeats, seq_ll[0], seq_of[0]);
    checked0  = check(position, literals, literal_count, seq_ll[0], seq_ml[0], resolved0.offset);
    resolved1 = resolve(resolved0.repeats, seq_ll[1], seq_of[1]);
    checked1  = check(checked0.position, checked0.literals, literal_count, seq_ll[1], seq_ml[1],
                      resolved1.offset);

    keep0 = lane0 && !block_fail && !checked0.format && !checked0.over;
    keep1 = lane1 && keep0 && !checked1.format && !checked1.over;

    position_after = position;
    literals_after = literals;
    format_after   = block_format;
    over_after     = block_over;
    if (lane0) begin
      position_after = checked0.position;
      literals_after = checked0.literals;
      format_after   = format_after || checked0.format;
      over_after     = over_after || checked0.over;
    end
    if (lane1) begin
      position_after = checked1.position;
      literals_after = checked1.literals;
      format_after   = format_after || checked1.format;
      over_after     = over_after || checked1.over;
    end

    // the rest of the block's literals follow the last sequence
    tail_position = saturate({1'b0, position_after} + 21'(literal_count) - 21'(literals_after));
    if (literals_after <= tally_t'(literal_count) && tail_position > tally_t'(MAX_CONTENT)) begin
      over_after = 1'b1;
    end
    fail_after = block_fail || format_after || over_after || seq_error;

    sequence0                = '0;
    sequence0.kind           = CMD_SEQUENCE;
    sequence0.literal_length = seq_ll[0][14:0];
    sequence0.match_length   = seq_ml[0][14:0];
    sequence0.offset         = resolved0.offset[14:0];
    sequence1                = '0;
    sequence1.kind           = CMD_SEQUENCE;
    sequence1.literal_length = seq_ll[1][14:0];
    sequence1.match_length   = seq_ml[1][14:0];
    sequence1.offset         = resolved1.offset[14:0];

    block_end                = '0;
    block_end.kind           = CMD_BLOCK_END;
    block_end.literal_length = literal_count;
    block_end.status         = ST_GOOD;
    block_end.drain          = fail_after;
    block_end.format         = format_after || seq_error;
    block_end.over           = over_after;
  end

  // descriptors
  command_t desc_command;
  logic     desc_take;

  assign desc_ready = !in_block && !end_pending && free != 0;
  assign desc_take  = desc_valid && desc_ready;

  always_comb begin
    desc_command                  = '0;
    desc_command.tag              = desc.tag;
    desc_command.epoch            = desc.epoch;
    desc_command.has_checksum     = desc.has_checksum;
    desc_command.has_content_size = desc.has_content_size;
    desc_command.checksum         = desc.checksum;
    desc_command.status           = desc.error;
    case (desc.kind)
      D_FRAME_START: begin
        desc_command.kind           = CMD_FRAME_START;
        desc_command.literal_length = desc.content_size;
      end
      D_FRAME_END: desc_command.kind = CMD_FRAME_END;
      default:     desc_command.kind = CMD_BLOCK_END;
    endcase
  end

  // push selection, at most two a cycle
  logic end_later;

  always_comb begin
    push         = '0;
    push_command = '0;
    end_later    = 1'b0;
    if (end_pending) begin
      push[0]         = free != 0;
      push_command[0] = end_hold;
    end else if (desc_take) begin
      push[0]         = desc.kind != D_BLOCK || desc.error != ST_GOOD;
      push_command[0] = desc_command;
    end else if (transfer) begin
      if (keep0) begin
        push[0]         = 1'b1;
        push_command[0] = sequence0;
      end
      if (keep1) begin
        push[1]         = 1'b1;
        push_command[1] = sequence1;
      end
      if (seq_block_done) begin
        if (!keep0) begin
          push[0]         = 1'b1;
          push_command[0] = block_end;
        end else if (!keep1) begin
          push[1]         = 1'b1;
          push_command[1] = block_end;
        end else begin
          end_later = 1'b1;
        end
      end
    end
  end

  logic [1:0] pop_count, push_count;
  assign pop_count  = {1'b0, pop[0]} + {1'b0, pop[1]};
  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};

  always_ff @(posedge clk) begin
    if (push[0]) queue[write_index] <= push_command[0];
    if (push[1]) queue[write_index + 2'd1] <= push_command[1];
    if (end_later) end_hold <= block_end;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_index    <= '0;
      write_index   <= '0;
      count         <= '0;
      in_block      <= 1'b0;
      end_pending   <= 1'b0;
      literal_count <= '0;
      position      <= '0;
      literals      <= '0;
      block_format  <= 1'b0;
      block_over    <= 1'b0;
      block_fail    <= 1'b0;
      frame_fail    <= 1'b0;
      repeats       <= {17'd8, 17'd4, 17'd1};
    end else begin
      read_index  <= read_index + pop_count;
      write_index <= write_index + push_count;
      count       <= count + 3'(push_count) - 3'(pop_count);

      if (end_pending && free != 0) end_pending <= 1'b0;

      if (desc_take) begin
        case (desc.kind)
          D_FRAME_START: begin
            repeats    <= {17'd8, 17'd4, 17'd1};
            position   <= '0;
            frame_fail <= 1'b0;
          end
          D_BLOCK: begin
            if (desc.error != ST_GOOD) begin
              frame_fail <= 1'b1;
            end else begin
              in_block      <= 1'b1;
              literal_count <= desc.lit_count;
              literals      <= '0;
              block_format  <= 1'b0;
              block_over    <= 1'b0;
              block_fail    <= frame_fail;
            end
          end
          default: ;
        endcase
      end

      if (transfer) begin
        if (lane1)      repeats <= resolved1.repeats;
        else if (lane0) repeats <= resolved0.repeats;
        literals     <= literals_after;
        block_format <= format_after;
        block_over   <= over_after;
        block_fail   <= block_fail || (lane0 && !keep0) || (lane1 && !keep1);
        position     <= position_after;
        if (seq_block_done) begin
          in_block    <= 1'b0;
          end_pending <= end_later;
          position    <= tail_position;
          if (fail_after) frame_fail <= 1'b1;
        end
      end
    end
  end

endmodule
