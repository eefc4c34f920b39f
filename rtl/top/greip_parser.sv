module greip_parser
  import greip_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reset_pin_n,

  input  logic               seq_valid,
  output logic               seq_ready,
  input  logic [31:0]        seq_data,
  input  logic               seq_first,
  input  logic               seq_last,

  output logic               reg_write_valid,
  output logic [7:0]         reg_write_address,
  output logic [31:0]        reg_write_data,

  output logic               marker_valid,
  output logic               marker_start,
  output logic               marker_close,
  input  logic               start_ready,
  input  logic               end_ready,
  input  logic               frame_open,

  output logic               weight_write_valid,
  output logic [6:0]         weight_write_address,
  output logic [8*LANES-1:0] weight_write_data,
  input  logic               weight_write_done,
  input  logic [7:0]         set_in_use,

  output logic               packet_rejected,
  output logic               weight_discarded
);

  typedef enum logic [1:0] {
    HEADER,
    REG_DATA,
    WGT_DATA
  } parse_state_t;

  localparam int QUEUE_DEPTH = 3;
  localparam int DATA_WORDS = LANES / 4;
  localparam int INDEX_BITS = $clog2(DATA_WORDS);
  localparam int WORD_BITS = $clog2(WORDS_PER_QUAD);

  logic                  in_valid;
  logic [33:0]           in_word;
  logic [33:0]           queue [QUEUE_DEPTH];
  logic [1:0]            queue_count;
  logic [1:0]            queue_count_next;
  logic                  push;
  logic                  pop;

  logic                  head_valid;
  logic                  head_first;
  logic                  head_last;
  logic [31:0]           head_data;
  logic [3:0]            head_type;
  logic                  address_known;

  parse_state_t state;
  parse_state_t state_next;
  logic [7:0]            packet_address;
  logic [2:0]            weight_set;
  logic [INDEX_BITS-1:0] weight_index;
  logic                  header_load;
  logic                  weight_word_load;
  logic                  weight_complete;
  logic                  reject;
  logic                  discard;
  logic                  parser_waits;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= seq_valid && seq_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= {seq_first, seq_last, seq_data};
  end

  // word queue
  assign push = in_valid;
  assign queue_count_next = queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && 2'(i) == queue_count - 2'(pop)) begin
        queue[i] <= in_word;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  // ready is registered, so it leaves room for the word in the pin register
  // and one more; it also falls while a weight word or a marker waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      seq_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      seq_ready <= !parser_waits && (3'(queue_count_next) + 3'(seq_ready)) <= 3'(QUEUE_DEPTH - 1);
    end
  end

  // header fields
  assign head_valid = queue_count != 2'd0;
  assign head_first = queue[0][33];
  assign head_last = queue[0][32];
  assign head_data = queue[0][31:0];
  assign head_type = head_data[31:28];

  assign address_known = head_data[7:0] == REG_KSET
                      || head_data[7:0] == REG_BORDER
                      || head_data[7:2] == REG_COMPAND[7:2]
                      || head_data[7:3] == REG_RQ[7:3];

  // decode
  always_comb begin
    pop = 1'b0;
    reject = 1'b0;
    discard = 1'b0;
    state_next = state;
    reg_write_valid = 1'b0;
    marker_valid = 1'b0;
    header_load = 1'b0;
    weight_word_load = 1'b0;
    weight_complete = 1'b0;

    if (head_valid && !weight_write_valid) begin
      case (state)
        HEADER: begin
          if (!head_first) begin
            pop = 1'b1;
          end else begin
            case (head_type)
              PKT_FRAME_START,
              PKT_FRAME_END: begin
                if (!head_last || (head_type == PKT_FRAME_END && !frame_open)) begin
                  pop = 1'b1;
                  reject = 1'b1;
                end else begin
                  marker_valid = 1'b1;
                  if (head_type == PKT_FRAME_START ? start_ready : end_ready) begin
                    pop = 1'b1;
                    reject = head_type == PKT_FRAME_START && frame_open;
                  end
                end
              end
              PKT_REG_WRITE: begin
                pop = 1'b1;
                if (head_last || !address_known) begin
                  reject = 1'b1;
                end else begin
                  header_load = 1'b1;
                  state_next = REG_DATA;
                end
              end
              PKT_WGT_WRITE: begin
                pop = 1'b1;
                if (head_last || head_data[10:8] == 3'd7 || head_data[WORD_BITS-1:0] > WORD_BITS'(WORDS_PER_QUAD - 1)) begin
                  reject = 1'b1;
                end else begin
                  header_load = 1'b1;
                  state_next = WGT_DATA;
                end
              end
              default: begin
                pop = 1'b1;
                reject = 1'b1;
              end
            endcase
          end
        end

        // a header inside a packet rejects the packet and is decoded next cycle
        REG_DATA: begin
          state_next = HEADER;
          if (head_first) begin
            reject = 1'b1;
          end else begin
            pop = 1'b1;
            if (!head_last || (packet_address == REG_KSET && head_data[2:0] == 3'd7)) begin
              reject = 1'b1;
            end else begin
              reg_write_valid = 1'b1;
            end
          end
        end

        WGT_DATA: begin
          if (head_first) begin
            reject = 1'b1;
            state_next = HEADER;
          end else begin
            pop = 1'b1;
            if (head_last != (weight_index == INDEX_BITS'(DATA_WORDS - 1))) begin
              reject = 1'b1;
              state_next = HEADER;
            end else begin
              weight_word_load = 1'b1;
              if (weight_index == INDEX_BITS'(DATA_WORDS - 1)) begin
                state_next = HEADER;
                if (set_in_use[weight_set]) begin
                  discard = 1'b1;
                end else begin
                  weight_complete = 1'b1;
                end
              end
            end
          end
        end

        default: begin
          state_next = HEADER;
        end
      endcase
    end
  end

  // a weight word waits for a cycle without a pass read, a marker for the broadcast
  assign parser_waits = (weight_write_valid && !weight_write_done) || (marker_valid && !pop);

  assign marker_start = head_type == PKT_FRAME_START;
  assign marker_close = frame_open;
  assign reg_write_address = packet_address;
  assign reg_write_data = head_data;

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      weight_write_valid <= 1'b0;
    end else begin
      state <= state_next;
      if (weight_complete) begin
        weight_write_valid <= 1'b1;
      end else if (weight_write_done) begin
        weight_write_valid <= 1'b0;
      end
    end
  end

  // counted in the status beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_rejected <= 1'b0;
      weight_discarded <= 1'b0;
    end else begin
      packet_rejected <= reject;
      weight_discarded <= discard;
    end
  end

  // packet fields
  always_ff @(posedge clk) begin
    if (header_load) begin
      packet_address <= head_data[7:0];
      weight_set <= head_data[10:8];
      weight_write_address <= 7'(head_data[10:8]) * 7'(WORDS_PER_QUAD) + 7'(head_data[WORD_BITS-1:0]);
      weight_index <= '0;
    end else if (weight_word_load) begin
      weight_index <= weight_index + 1'b1;
    end
    // constant slices: the variable part-select, as synthesis rewrites it, is
    // read wrongly by the simulator of the mutant check
    for (int word = 0; word < DATA_WORDS; word++) begin
      if (weight_word_load && weight_index == INDEX_BITS'(word)) begin
        weight_write_data[32 * word +: 32] <= head_data;
      end
    end
  end

  // checks start once the reset pin has acted, as the logic reset is unknown before
  logic checks_off;

  assign checks_off = reset_pin_n !== 1'b1 || rst_n !== 1'b1;

  assert property (@(posedge clk) disable iff (checks_off) !(in_valid && queue_count == 2'(QUEUE_DEPTH) && !pop));

endmodule
