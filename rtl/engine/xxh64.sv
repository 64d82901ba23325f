module xxh64 (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic        word_partial,
  input  logic        finish,
  input  logic [19:0] length,

  output logic        done,
  output logic [63:0] digest
);

  localparam logic [63:0] PRIME1 = 64'h9E3779B185EBCA87;
  localparam logic [63:0] PRIME2 = 64'hC2B2AE3D27D4EB4F;
  localparam logic [63:0] PRIME3 = 64'h165667B19E3779F9;
  localparam logic [63:0] PRIME4 = 64'h85EBCA77C2B2AE63;
  localparam logic [63:0] PRIME5 = 64'h27D4EB2F165667C5;

  function automatic logic [63:0] rotl(logic [63:0] value, int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  // stripe collection, a stripe goes to the lanes only once all 32 bytes are in
  logic [3:0][63:0] pending, stripe;
  logic [2:0]       pending_count;
  logic             feeding;
  logic [1:0]       feed_lane;

  always_ff @(posedge clk) begin
    if (word_valid) pending[pending_count[1:0]] <= word;
    if (word_valid && !word_partial && pending_count == 3'd3) begin
      stripe <= {word, pending[2], pending[1], pending[0]};
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending_count <= '0;
      feeding       <= 1'b0;
      feed_lane     <= '0;
    end else begin
      if (start) pending_count <= '0;
      else if (word_valid && !word_partial && pending_count == 3'd3) pending_count <= '0;
      else if (word_valid) pending_count <= pending_count + 3'd1;

      if (word_valid && !word_partial && pending_count == 3'd3) begin
        feeding   <= 1'b1;
        feed_lane <= '0;
      end else if (feeding) begin
        feed_lane <= feed_lane + 2'd1;
        if (feed_lane == 2'd3) feeding <= 1'b0;
      end
    end
  end

  // input times PRIME64_2, ahead of the lane loop
  logic [63:0] feed_word, input_product, input_term;
  logic        feed_valid;
  logic [1:0]  feed_word_lane;
  logic [2:0]  input_valid;
  logic [1:0]  input_lane [3];

  always_ff @(posedge clk) begin
    feed_word      <= stripe[feed_lane];
    feed_word_lane <= feed_lane;
  end

  xxh64_mul input_multiplier (.clk, .a(feed_word), .b(PRIME2), .product(input_product));

  // lane loop: add and rotate, then three cycles of multiply by PRIME64_1
  logic [3:0][63:0] lanes;
  logic [63:0]      rotated, lane_product;
  logic [2:0]       round_valid;
  logic [1:0]       round_lane [3];

  xxh64_mul lane_multiplier (.clk, .a(rotated), .b(PRIME1), .product(lane_product));

  always_ff @(posedge clk) begin
    input_lane[0] <= feed_word_lane;
    input_lane[1] <= input_lane[0];
    input_lane[2] <= input_lane[1];
    input_term    <= input_product;
    rotated       <= rotl(lanes[input_lane[2]] + input_term, 31);
    round_lane[0] <= input_lane[2];
    round_lane[1] <= round_lane[0];
    round_lane[2] <= round_lane[1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      feed_valid  <= 1'b0;
      input_valid <= '0;
      round_valid <= '0;
    end else begin
      feed_valid  <= feeding;
      input_valid <= {input_valid[1:0], feed_valid};
      round_valid <= {round_valid[1:0], input_valid[2]};
    end
  end

  // the lane state register takes the third round stage
  always_ff @(posedge clk) begin
    if (start) begin
      lanes <= {64'd0 - PRIME1, 64'd0, PRIME2, PRIME1 + PRIME2};
    end else if (round_valid[2]) begin
      lanes[round_lane[2]] <= lane_product;
    end
  end

  // finish: merge, tail and avalanche on one shared multiplier
  typedef enum logic [3:0] {
    F_IDLE, F_DRAIN, F_CONVERGE, F_MERGE, F_LENGTH, F_WORD, F_HALF, F_BYTE, F_AVALANCHE, F_DONE
  } finish_state_t;

  finish_state_t state;
  logic [2:0]    phase;
  logic [1:0]    step;
  logic [2:0]    index;
  logic [19:0]   total;
  logic [63:0]   hash, temporary, result, operand, constant;
  logic [63:0]   multiplier_a, multiplier_b, product;
  logic [1:0]    tail_words;
  logic [2:0]    tail_bytes;
  logic          pipeline_busy;
  logic [63:0]   tail_word;
  logic [7:0]    tail_byte;

  assign tail_words    = total[4:3];
  assign tail_bytes    = total[2:0];
  assign tail_word     = pending[tail_words];
  assign tail_byte     = tail_word[8*index[2:0] +: 8];
  assign pipeline_busy = feeding || feed_valid || |input_valid || |round_valid;

  xxh64_mul finish_multiplier (.clk, .a(multiplier_a), .b(multiplier_b), .product);

  always_comb begin
    operand  = '0;
    constant = PRIME1;
    case (state)
      F_MERGE: begin
        case (step)
          2'd0:    begin operand = lanes[index[1:0]]; constant = PRIME2; end
          2'd1:    operand = rotl(temporary, 31);
          default: operand = hash ^ temporary;
        endcase
      end
      F_WORD: begin
        case (step)
          2'd0:    begin operand = pending[index[1:0]]; constant = PRIME2; end
          2'd1:    operand = rotl(temporary, 31);
          default: operand = rotl(hash ^ temporary, 27);
        endcase
      end
      F_HALF: begin
        if (step == 0) operand = {32'd0, tail_word[31:0]};
        else begin operand = rotl(hash ^ temporary, 23); constant = PRIME2; end
      end
      F_BYTE: begin
        if (step == 0) begin operand = {56'd0, tail_byte}; constant = PRIME5; end
        else operand = rotl(hash ^ temporary, 11);
      end
      F_AVALANCHE: begin
        if (step == 0) begin operand = hash ^ (hash >> 33); constant = PRIME2; end
        else begin operand = hash ^ (hash >> 29); constant = PRIME3; end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd0) begin
      multiplier_a <= operand;
      multiplier_b <= constant;
    end
    if (phase == 3'd3) result <= product;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state     <= F_IDLE;
      phase     <= '0;
      step      <= '0;
      index     <= '0;
      total     <= '0;
      hash      <= '0;
      temporary <= '0;
      done      <= 1'b0;
    end else begin
      case (state)
        F_IDLE: begin
          phase <= '0;
          if (start) done <= 1'b0;
          if (finish) begin
            total <= length;
            done  <= 1'b0;
            state <= F_DRAIN;
          end
        end

        F_DRAIN: begin
          index <= '0;
          step  <= '0;
          if (!pipeline_busy) begin
            if (total >= 20'd32) begin
              hash  <= rotl(lanes[0], 1);
              index <= 3'd1;
              state <= F_CONVERGE;
            end else begin
              hash  <= PRIME5;
              state <= F_LENGTH;
            end
          end
        end

        F_CONVERGE: begin
          case (index[1:0])
            2'd1:    hash <= hash + rotl(lanes[1], 7);
            2'd2:    hash <= hash + rotl(lanes[2], 12);
            default: hash <= hash + rotl(lanes[3], 18);
          endcase
          index <= index + 3'd1;
          if (index[1:0] == 2'd3) begin
            index <= '0;
            state <= F_MERGE;
          end
        end

        F_LENGTH: begin
          hash  <= hash + 64'(total);
          index <= '0;
          step  <= '0;
          if (tail_words != 0)    state <= F_WORD;
          else if (tail_bytes[2]) state <= F_HALF;
          else if (tail_bytes != 0) state <= F_BYTE;
          else                    state <= F_AVALANCHE;
        end

        F_DONE: begin
          hash  <= hash ^ (hash >> 32);
          done  <= 1'b1;
          state <= F_IDLE;
        end

        default: begin
          phase <= phase + 3'd1;
          if (phase == 3'd4) begin
            phase <= '0;
            step  <= step + 2'd1;
            case (state)
              F_MERGE: begin
                temporary <= result;
                if (step == 2'd2) begin
                  hash  <= result + PRIME4;
                  step  <= '0;
                  index <= index + 3'd1;
                  if (index == 3'd3) state <= F_LENGTH;
                end
              end
              F_WORD: begin
                temporary <= result;
                if (step == 2'd2) begin
                  hash  <= result + PRIME4;
                  step  <= '0;
                  index <= index + 3'd1;
                  if (index[1:0] + 2'd1 == tail_words) begin
                    index <= '0;
                    if (tail_bytes[2])        state <= F_HALF;
                    else if (tail_bytes != 0) state <= F_BYTE;
                    else                      state <= F_AVALANCHE;
                  end
                end
              end
              F_HALF: begin
                temporary <= result;
                if (step == 2'd1) begin
                  hash  <= result + PRIME3;
                  step  <= '0;
                  index <= 3'd4;
                  state <= tail_bytes > 3'd4 ? F_BYTE : F_AVALANCHE;
                end
              end
              F_BYTE: begin
                temporary <= result;
                if (step == 2'd1) begin
                  hash  <= result;
                  step  <= '0;
                  index <= index + 3'd1;
                  if (index + 3'd1 == tail_bytes) state <= F_AVALANCHE;
                end
              end
              default: begin
                hash <= result;
                if (step == 2'd1) begin
                  step  <= '0;
                  state <= F_DONE;
                end
              end
            endcase
          end
        end
      endcase
    end
  end

  assign digest = hash;

endmodule
