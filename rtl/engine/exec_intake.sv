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
  input  logic [1:0]           pop,
  input  logic                 frame_start_done,
  input  logic                 frame_end_done,
  output frame_info_t          frame_info,
  output logic [31:0]          frame_checksum
);

  localparam int DEPTH = 4;

  typedef logic [19:0] tally_t;

  typedef struct packed {
    logic [2:0][16:0] repeats;
    logic [16:0]      offset;
  } resolved_t;

  // repeat offsets, RFC 8878 section 3.1.1.5
  function automatic resolved_t resolve(logic [2:0][16:0] repeats, logic [16:0] first_less,
                                        logic literals_zero, logic [16:0] value,
                                        logic [16:0] new_offset);
    resolved_t  result;
    logic [1:0] index;
    result.repeats = repeats;
    result.offset  = '0;
    index          = value[1:0] - 2'd1 + {1'b0, literals_zero};
    if (value > 17'd3) begin
      result.offset  = new_offset;
      result.repeats = {repeats[1], repeats[0], new_offset};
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
          result.offset  = first_less;
          result.repeats = {repeats[1], repeats[0], result.offset};
        end
      endcase
    end
    return result;
  endfunction

  function automatic tally_t add(tally_t base, logic [18:0] amount);
    logic [20:0] sum;
    sum = {1'b0, base} + 21'(amount);
    return sum[20] ? '1 : sum[19:0];
  endfunction

  // command queue
  command_t        queue [DEPTH];
  logic [1:0]      read_index, write_index;
  logic [2:0]      count, free;
  command_t [1:0]  push_command;
  logic [1:0]      push;

  assign free          = 3'(DEPTH) - count;
  assign head[0]       = queue[read_index];
  assign head[1]       = queue[read_index + 2'd1];
  assign head_valid[0] = count != 0;
  assign head_valid[1] = count > 1;

  // block state
  logic             in_block;
  logic [14:0]      literal_count;
  tally_t           position, literals, block_end;
  logic             block_format, block_over, block_fail, frame_fail;
  logic [2:0][16:0] repeats;
  logic             end_pending;
  command_t         end_hold;

  // Sequences pass four steps: registered with their partial sums, resolved against the
  // repeat offsets, checked against the bounds, then queued. All four move together whenever
  // the queue has room for two commands.
  logic             move;
  logic             staged, staged_done, staged_error;
  logic [1:0]       staged_lanes;
  logic [1:0][16:0] staged_ll, staged_ml, staged_value, staged_offset;
  logic [16:0]      staged_offset_less;
  logic [18:0]      staged_total0, staged_start1, staged_total01, staged_literals01, staged_matched01;
  logic             capture;

  assign move      = free >= 3'd2 && !end_pending;
  assign seq_ready = in_block && move;
  assign capture   = seq_ready && (seq_valid[0] || seq_block_done);

  always_ff @(posedge clk) begin
    if (move) begin
      staged_lanes       <= capture ? {seq_valid[0] && seq_valid[1], seq_valid[0]} : 2'b00;
      staged_ll          <= seq_ll;
      staged_ml          <= seq_ml;
      staged_value       <= seq_of;
      staged_offset      <= {seq_of[1] - 17'd3, seq_of[0] - 17'd3};
      staged_offset_less <= seq_of[0] - 17'd4;
      staged_total0      <= 19'(seq_ll[0]) + 19'(seq_ml[0]);
      staged_start1      <= 19'(seq_ll[0]) + 19'(seq_ml[0]) + 19'(seq_ll[1]);
      staged_total01     <= 19'(seq_ll[0]) + 19'(seq_ml[0]) + 19'(seq_ll[1]) + 19'(seq_ml[1]);
      staged_literals01  <= 19'(seq_ll[0]) + 19'(seq_ll[1]);
      staged_matched01   <= 19'(seq_ml[0]) + 19'(seq_ml[1]);
      staged_done        <= capture && seq_block_done;
      staged_error       <= seq_error;
    end
  end

  // repeat offsets of both lanes, with every subtraction taken from registers
  resolved_t        resolved0, resolved1;
  /* verilator lint_off UNUSEDSIGNAL */
  resolved_t        resolved0_less;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][16:0] repeats_less;

  always_comb begin
    repeats_less   = {repeats[2] - 17'd1, repeats[1] - 17'd1, repeats[0] - 17'd1};
    resolved0      = resolve(repeats, repeats_less[0], staged_ll[0] == 0, staged_value[0],
                             staged_offset[0]);
    resolved0_less = resolve(repeats_less, repeats[0] - 17'd2, staged_ll[0] == 0, staged_value[0],
                             staged_offset_less);
    resolved1      = resolve(resolved0.repeats, resolved0_less.repeats[0], staged_ll[1] == 0,
                             staged_value[1], staged_offset[1]);
  end

  logic             checked, checked_done, checked_error;
  logic [1:0]       checked_lanes;
  logic [1:0][16:0] checked_ll, checked_ml, checked_offset;
  logic [18:0]      checked_total0, checked_start1, checked_total01, checked_literals01, checked_matched01;

  always_ff @(posedge clk) begin
    if (move) begin
      checked_lanes      <= staged ? staged_lanes : 2'b00;
      checked_ll         <= staged_ll;
      checked_ml         <= staged_ml;
      checked_offset     <= {resolved1.offset, resolved0.offset};
      checked_total0     <= staged_total0;
      checked_start1     <= staged_start1;
      checked_total01    <= staged_total01;
      checked_literals01 <= staged_literals01;
      checked_matched01  <= staged_matched01;
      checked_done       <= staged && staged_done;
      checked_error      <= staged_error;
    end
  end

  // bound checks of the resolved pair against the running position and literal count
  logic      lane0, lane1;
  logic      format0, format1, over0, over1, tail_over;
  tally_t    start0, start1, end0, end1, literals0, literals1, block_end_after;
  tally_t    position_after, literals_after;

  always_comb begin
    lane0 = move && checked && checked_lanes[0];
    lane1 = move && checked && checked_lanes[1];

    start0    = add(position, 19'(checked_ll[0]));
    end0      = add(position, checked_total0);
    start1    = add(position, checked_start1);
    end1      = add(position, checked_total01);
    literals0 = add(literals, 19'(checked_ll[0]));
    literals1 = add(literals, checked_literals01);

    format0 = literals0 > tally_t'(literal_count) || checked_offset[0] == 0 ||
              tally_t'(checked_offset[0]) > start0;
    format1 = literals1 > tally_t'(literal_count) || checked_offset[1] == 0 ||
              tally_t'(checked_offset[1]) > start1;
    over0   = end0 > tally_t'(MAX_CONTENT);
    over1   = end1 > tally_t'(MAX_CONTENT);

    position_after  = lane1 ? end1 : lane0 ? end0 : position;
    literals_after  = lane1 ? literals1 : lane0 ? literals0 : literals;
    block_end_after = lane1 ? add(block_end, checked_matched01) :
                      lane0 ? add(block_end, 19'(checked_ml[0])) : block_end;

    // the block's remaining literals follow its last sequence
    tail_over = checked_done && literals_after <= tally_t'(literal_count) &&
                block_end_after > tally_t'(MAX_CONTENT);
  end

  // the push step takes the findings from registers
  logic             pushing, pushing_done, pushing_error, pushing_tail_over;
  logic [1:0]       pushing_lanes, pushing_format, pushing_over;
  logic [1:0][14:0] pushing_ll, pushing_ml, pushing_offset;

  always_ff @(posedge clk) begin
    if (move) begin
      pushing_lanes     <= checked ? checked_lanes : 2'b00;
      pushing_format    <= {format1, format0};
      pushing_over      <= {over1, over0};
      pushing_tail_over <= tail_over;
      pushing_ll        <= {checked_ll[1][14:0], checked_ll[0][14:0]};
      pushing_ml        <= {checked_ml[1][14:0], checked_ml[0][14:0]};
      pushing_offset    <= {checked_offset[1][14:0], checked_offset[0][14:0]};
      pushing_done      <= checked && checked_done;
      pushing_error     <= checked_error;
    end
  end

  logic      push_lane0, push_lane1, keep0, keep1;
  logic      format_after, over_after, fail_after;
  command_t  sequence0, sequence1, block_command;

  always_comb begin
    push_lane0 = move && pushing && pushing_lanes[0];
    push_lane1 = move && pushing && pushing_lanes[1];
    keep0      = push_lane0 && !block_fail && !pushing_format[0] && !pushing_over[0];
    keep1      = push_lane1 && keep0 && !pushing_format[1] && !pushing_over[1];

    format_after = block_format || (push_lane0 && pushing_format[0]) || (push_lane1 && pushing_format[1]);
    over_after   = block_over || (push_lane0 && pushing_over[0]) || (push_lane1 && pushing_over[1]) ||
                   (pushing_done && pushing_tail_over);
    fail_after   = block_fail || format_after || over_after || pushing_error;

    sequence0                = '0;
    sequence0.kind           = CMD_SEQUENCE;
    sequence0.literal_length = pushing_ll[0];
    sequence0.match_length   = pushing_ml[0];
    sequence0.offset         = pushing_offset[0];
    sequence1                = '0;
    sequence1.kind           = CMD_SEQUENCE;
    sequence1.literal_length = pushing_ll[1];
    sequence1.match_length   = pushing_ml[1];
    sequence1.offset         = pushing_offset[1];

    block_command                = '0;
    block_command.kind           = CMD_BLOCK_END;
    block_command.literal_length = literal_count;
    block_command.status         = ST_GOOD;
    block_command.drain          = fail_after;
    block_command.format         = format_after || pushing_error;
    block_command.over           = over_after;
  end

  // descriptors
  command_t desc_command;
  logic     desc_take;

  assign desc_ready = !in_block && !staged && !checked && !pushing && !end_pending && free != 0;
  assign desc_take  = desc_valid && desc_ready;

  always_comb begin
    desc_command        = '0;
    desc_command.status = desc.error;
    case (desc.kind)
      D_FRAME_START: desc_command.kind = CMD_FRAME_START;
      D_FRAME_END:   desc_command.kind = CMD_FRAME_END;
      default:       desc_command.kind = CMD_BLOCK_END;
    endcase
  end

  // Frame starts and ends alternate, so at most three of each wait in the command queue and
  // the executor's two command registers. Their wide fields wait here instead of widening
  // every command.
  frame_info_t start_infos [4];
  logic [31:0] end_checksums [4];
  logic [1:0]  start_write, start_read, end_write, end_read;
  logic        start_push, end_push, start_pop, end_pop;

  assign start_push     = desc_take && desc.kind == D_FRAME_START;
  assign end_push       = desc_take && desc.kind == D_FRAME_END;
  assign start_pop      = frame_start_done;
  assign end_pop        = frame_end_done;
  assign frame_info     = start_infos[start_read];
  assign frame_checksum = end_checksums[end_read];

  always_ff @(posedge clk) begin
    if (start_push) start_infos[start_write] <= {desc.tag, desc.epoch, desc.has_checksum,
                                                 desc.has_content_size, desc.content_size};
    if (end_push) end_checksums[end_write] <= desc.checksum;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_write <= '0;
      start_read  <= '0;
      end_write   <= '0;
      end_read    <= '0;
    end else begin
      if (start_push) start_write <= start_write + 2'd1;
      if (start_pop)  start_read  <= start_read + 2'd1;
      if (end_push)   end_write   <= end_write + 2'd1;
      if (end_pop)    end_read    <= end_read + 2'd1;
    end
  end

  // at most two pushes a cycle, a block end behind two sequences waits one cycle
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
    end else if (move && pushing) begin
      if (keep0) begin
        push[0]         = 1'b1;
        push_command[0] = sequence0;
      end
      if (keep1) begin
        push[1]         = 1'b1;
        push_command[1] = sequence1;
      end
      if (pushing_done) begin
        if (!keep0) begin
          push[0]         = 1'b1;
          push_command[0] = block_command;
        end else if (!keep1) begin
          push[1]         = 1'b1;
          push_command[1] = block_command;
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
    if (end_later) end_hold <= block_command;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_index    <= '0;
      write_index   <= '0;
      count         <= '0;
      in_block      <= 1'b0;
      staged        <= 1'b0;
      checked       <= 1'b0;
      pushing       <= 1'b0;
      end_pending   <= 1'b0;
      literal_count <= '0;
      position      <= '0;
      literals      <= '0;
      block_end     <= '0;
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

      if (move) begin
        staged  <= capture;
        checked <= staged;
        pushing <= checked;
        if (staged) begin
          if (staged_lanes[1])      repeats <= resolved1.repeats;
          else if (staged_lanes[0]) repeats <= resolved0.repeats;
        end
      end
      if (capture && seq_block_done) in_block <= 1'b0;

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
              block_end     <= add(position, 19'(desc.lit_count));
              block_format  <= 1'b0;
              block_over    <= 1'b0;
              block_fail    <= frame_fail;
            end
          end
          default: ;
        endcase
      end

      if (move && checked) begin
        position  <= position_after;
        literals  <= literals_after;
        block_end <= block_end_after;
        if (checked_done) position <= block_end_after;
      end

      if (move && pushing) begin
        block_format <= format_after;
        block_over   <= over_after;
        block_fail   <= block_fail || (push_lane0 && !keep0) || (push_lane1 && !keep1);
        if (pushing_done) begin
          end_pending <= end_later;
          if (fail_after) frame_fail <= 1'b1;
        end
      end
    end
  end

endmodule
