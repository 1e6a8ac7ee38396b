// Configuration path: byte FIFOs, packet parser, registers, table access and answers.
module cfg #(
  parameter int SLOTS = 8
) (
  input  logic            clk_core,
  input  logic            clk_sc,
  input  logic            sc_rst_n,         // configuration reset in clk_sc
  input  logic            cfg_clear,        // configuration reset in clk_core, synchronous
  input  logic            core_clear,       // core reset, synchronous
  input  logic            scan_en,
  input  logic [7:0]      in_data,
  input  logic            in_last,
  input  logic            in_valid,
  output logic            in_ready,
  output logic [7:0]      out_data,
  output logic            out_last,
  output logic            out_valid,
  input  logic            out_ready,
  input  logic [2:0]      table_set_copy,
  output logic            table_request,
  output logic            table_write,
  output logic [4:0]      table_macro,
  output logic [5:0]      table_address,
  output logic [63:0]     write_data,
  output logic [7:0]      data_byte_mask,
  output logic [63:0]     check_data,
  output logic [7:0]      check_byte_mask,
  output logic [2:0]      readback_macro,
  output logic [2:0]      readback_byte,
  input  logic [7:0]      readback_a,
  input  logic [7:0]      readback_b,
  output logic            commit_request,
  output logic [2:0]      commit_mapping,
  output logic [15:0]     mode_next,
  output logic            status_read,
  input  logic            commit_busy,
  input  logic            active_set,
  input  logic [2:0]      active_mapping,
  input  logic            pending,
  input  logic            running,
  input  logic            disagreement,
  input  logic [15:0]     mode_active
);

  localparam logic [3:0] OP_TABLE_WRITE = 4'd1;
  localparam logic [3:0] OP_RAW_WRITE = 4'd2;
  localparam logic [3:0] OP_READBACK = 4'd3;
  localparam logic [3:0] OP_COMMIT = 4'd4;
  localparam logic [3:0] OP_REG_WRITE = 4'd5;
  localparam logic [3:0] OP_REG_READ = 4'd6;

  localparam logic [3:0] CODE_DONE = 4'd0;
  localparam logic [3:0] CODE_LENGTH = 4'd1;
  localparam logic [3:0] CODE_OPCODE = 4'd2;
  localparam logic [3:0] CODE_ADDRESS = 4'd3;
  localparam logic [3:0] CODE_DISCARDED = 4'd13;

  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_MODE_NEXT_LO = 8'h01;
  localparam logic [7:0] REG_MODE_NEXT_HI = 8'h02;
  localparam logic [7:0] REG_MODE_LO = 8'h03;
  localparam logic [7:0] REG_MODE_HI = 8'h04;
  localparam logic [7:0] REG_SLOTS = 8'h05;

  typedef enum logic [2:0] {
    IDLE,
    BODY,
    DROP,
    JUDGE,
    READ_WAIT,
    COMMIT_WAIT,
    ANSWER
  } state_t;

  state_t      state;
  logic        discard;
  logic        reset_seen;
  logic [3:0]  opcode;
  logic [3:0]  argument;
  logic [3:0]  byte_count;
  logic [79:0] packet;                      // bytes after the header, last byte on top
  logic        packet_clk;
  logic        write_clk;
  logic [1:0]  wait_count;
  logic [3:0]  answer_opcode;
  logic [3:0]  answer_code;
  logic [3:0]  answer_length;
  logic [3:0]  answer_index;
  logic [7:0]  answer_value;
  logic        answer_readback;

  logic [8:0]  in_entry;
  logic        in_available;
  logic        take_byte;
  logic        out_full;
  logic        out_push;
  logic [8:0]  out_entry;
  logic        answer_last;
  logic        table_set;
  logic [7:0]  readback_standby;

  logic [3:0]  needed;
  logic        known;
  logic        in_range;
  logic [3:0]  code;
  logic        carry_out;
  logic [7:0]  word_address;
  logic [7:0]  register_address;
  logic [7:0]  register_value;
  logic        load_write;
  logic [7:0]  check_low;
  logic [7:0]  check_high;

  // INBOUND FIFO
  cfg_fifo_in u_fifo_in (
    .clk_sc      (clk_sc),
    .sc_rst_n    (sc_rst_n),
    .write_data  ({in_last, in_data}),
    .write_valid (in_valid),
    .write_ready (in_ready),
    .clk_core    (clk_core),
    .core_clear  (cfg_clear),
    .read_data   (in_entry),
    .read_valid  (in_available),
    .read_pop    (take_byte)
  );

  // A new packet waits for a commit in the controller, so no access reaches a set that is
  // still being read by the egress path.
  always_comb begin
    case (state)
      IDLE: take_byte = in_available & ~commit_busy;
      BODY: take_byte = in_available;
      DROP: take_byte = in_available;
      default: take_byte = 1'b0;
    endcase
  end

  // PACKET BYTES
  clock_gate u_cg_packet (
    .clk     (clk_core),
    .enable  (take_byte & (state == BODY)),
    .scan_en (scan_en),
    .gclk    (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet <= {in_entry[7:0], packet[79:8]};
  end

  // JUDGEMENT
  always_comb begin
    case (opcode)
      OP_TABLE_WRITE: needed = 4'd9;
      OP_RAW_WRITE: needed = 4'd10;
      OP_READBACK: needed = 4'd1;
      OP_COMMIT: needed = 4'd0;
      OP_REG_WRITE: needed = 4'd2;
      default: needed = 4'd1;
    endcase
  end

  assign known = (opcode >= OP_TABLE_WRITE) & (opcode <= OP_REG_READ);

  // Field positions follow from the byte count, since the last byte is always on top.
  always_comb begin
    case (opcode)
      OP_TABLE_WRITE: word_address = packet[15:8];
      OP_RAW_WRITE: word_address = packet[7:0];
      default: word_address = packet[79:72];
    endcase
  end

  assign register_address = (opcode == OP_REG_WRITE) ? packet[71:64] : packet[79:72];

  always_comb begin
    case (opcode)
      OP_TABLE_WRITE: in_range = (argument <= 4'd3) & (word_address[7:6] == 2'b00);
      OP_RAW_WRITE: in_range = (argument <= 4'd4) & (word_address[7:6] == 2'b00);
      OP_READBACK: in_range = (argument <= 4'd4) & (word_address[7:6] == 2'b00);
      OP_COMMIT: in_range = (argument <= 4'd7);
      OP_REG_WRITE: in_range = (register_address == REG_MODE_NEXT_LO) | (register_address == REG_MODE_NEXT_HI);
      default: in_range = (register_address <= REG_SLOTS);
    endcase
  end

  always_comb begin
    if (!known) begin
      code = CODE_OPCODE;
    end else if (byte_count != needed) begin
      code = CODE_LENGTH;
    end else if (!in_range) begin
      code = CODE_ADDRESS;
    end else begin
      code = CODE_DONE;
    end
  end

  assign carry_out = (state == JUDGE) & (code == CODE_DONE);

  // REGISTERS
  always_comb begin
    case (register_address)
      REG_STATUS: register_value = {running, pending, active_mapping, active_set, disagreement, reset_seen};
      REG_MODE_NEXT_LO: register_value = mode_next[7:0];
      REG_MODE_NEXT_HI: register_value = mode_next[15:8];
      REG_MODE_LO: register_value = mode_active[7:0];
      REG_MODE_HI: register_value = mode_active[15:8];
      default: register_value = 8'(SLOTS);
    endcase
  end

  assign status_read = carry_out & (opcode == OP_REG_READ) & (register_address == REG_STATUS);

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      mode_next <= 16'd0;
    end else if (carry_out & (opcode == OP_REG_WRITE)) begin
      if (register_address == REG_MODE_NEXT_LO) begin
        mode_next[7:0] <= packet[79:72];
      end else begin
        mode_next[15:8] <= packet[79:72];
      end
    end
  end

  // Set by the reset itself, so it has no reset value of its own.
  always_ff @(posedge clk_core) begin
    if (cfg_clear) begin
      reset_seen <= 1'b1;
    end else if (status_read) begin
      reset_seen <= 1'b0;
    end
  end

  // CHECK BYTES
  ecc_encoder u_encoder_low (
    .data  (packet[47:16]),
    .check (check_low)
  );

  ecc_encoder u_encoder_high (
    .data  (packet[79:48]),
    .check (check_high)
  );

  // TABLE WRITE REGISTERS
  // These drive the macro pins directly, so they have no reset. A table write loads the
  // check pair into every byte pair of the check word and lets the byte mask pick its own.
  assign load_write = carry_out & ((opcode == OP_TABLE_WRITE) | (opcode == OP_RAW_WRITE));

  clock_gate u_cg_write (
    .clk     (clk_core),
    .enable  (load_write),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= packet[79:16];
    if (opcode == OP_TABLE_WRITE) begin
      data_byte_mask <= 8'hff;
      check_data <= {4{check_high, check_low}};
      check_byte_mask <= 8'b0000_0011 << {argument[1:0], 1'b0};
    end else begin
      data_byte_mask <= packet[15:8];
      check_data <= packet[79:16];
      check_byte_mask <= packet[15:8];
    end
  end

  // TABLE REQUEST
  always_ff @(posedge clk_core) begin
    if (cfg_clear) begin
      table_request <= 1'b0;
      table_write <= 1'b0;
      table_macro <= 5'd0;
      table_address <= 6'd0;
    end else begin
      table_request <= carry_out & ((opcode == OP_TABLE_WRITE) | (opcode == OP_RAW_WRITE) | (opcode == OP_READBACK));
      if (carry_out) begin
        table_write <= (opcode != OP_READBACK);
        table_macro <= (5'b00001 << argument[2:0]) | ((opcode == OP_TABLE_WRITE) ? 5'b10000 : 5'b00000);
        table_address <= word_address[5:0];
      end
    end
  end

  // COMMIT REQUEST
  always_ff @(posedge clk_core) begin
    if (cfg_clear) begin
      commit_request <= 1'b0;
      commit_mapping <= 3'd0;
    end else begin
      commit_request <= carry_out & (opcode == OP_COMMIT);
      if (carry_out & (opcode == OP_COMMIT)) begin
        commit_mapping <= argument[2:0];
      end
    end
  end

  // PARSER
  always_ff @(posedge clk_core) begin
    if (cfg_clear) begin
      state <= IDLE;
      discard <= 1'b1;
      opcode <= 4'd0;
      argument <= 4'd0;
      byte_count <= 4'd0;
      wait_count <= 2'd0;
      answer_opcode <= 4'd0;
      answer_code <= 4'd0;
      answer_length <= 4'd0;
      answer_index <= 4'd0;
      answer_value <= 8'd0;
      answer_readback <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          answer_index <= 4'd0;
          if (take_byte) begin
            opcode <= in_entry[7:4];
            argument <= in_entry[3:0];
            byte_count <= 4'd0;
            if (discard) begin
              if (in_entry[8]) begin
                state <= ANSWER;
              end else begin
                state <= DROP;
              end
              discard <= ~in_entry[8];
              answer_opcode <= 4'd0;
              answer_code <= CODE_DISCARDED;
              answer_length <= 4'd0;
              answer_readback <= 1'b0;
            end else if (in_entry[8]) begin
              state <= JUDGE;
            end else begin
              state <= BODY;
            end
          end
        end

        BODY: begin
          if (take_byte) begin
            if (byte_count != 4'd15) begin
              byte_count <= byte_count + 4'd1;
            end
            if (in_entry[8]) begin
              state <= JUDGE;
            end
          end
        end

        DROP: begin
          if (take_byte & in_entry[8]) begin
            state <= ANSWER;
            discard <= 1'b0;
          end
        end

        JUDGE: begin
          answer_opcode <= opcode;
          answer_code <= code;
          answer_value <= register_value;
          answer_readback <= carry_out & (opcode == OP_READBACK);
          wait_count <= 2'd2;
          if (carry_out & (opcode == OP_READBACK)) begin
            answer_length <= 4'd8;
            state <= READ_WAIT;
          end else if (carry_out & (opcode == OP_REG_READ)) begin
            answer_length <= 4'd1;
            state <= ANSWER;
          end else if (carry_out & (opcode == OP_COMMIT)) begin
            answer_length <= 4'd0;
            state <= COMMIT_WAIT;
          end else begin
            answer_length <= 4'd0;
            state <= ANSWER;
          end
        end

        // The word reaches the capture register three edges after the request.
        READ_WAIT: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= ANSWER;
          end
        end

        COMMIT_WAIT: begin
          if (!commit_request && !commit_busy) begin
            state <= ANSWER;
          end
        end

        ANSWER: begin
          if (out_push) begin
            answer_index <= answer_index + 4'd1;
            if (answer_last) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READ-BACK
  // The standby set is the one that the table address does not read.
  vote3 #(
    .WIDTH (1)
  ) u_vote_set (
    .a (table_set_copy[0]),
    .b (table_set_copy[1]),
    .c (table_set_copy[2]),
    .y (table_set)
  );

  assign readback_macro = argument[2:0];
  assign readback_byte = answer_index[2:0] - 3'd1;
  assign readback_standby = table_set ? readback_a : readback_b;

  // ANSWER
  assign answer_last = (answer_index == answer_length);
  assign out_push = (state == ANSWER) & ~out_full;

  always_comb begin
    if (answer_index == 4'd0) begin
      out_entry = {answer_last, answer_opcode, answer_code};
    end else if (answer_readback) begin
      out_entry = {answer_last, readback_standby};
    end else begin
      out_entry = {answer_last, answer_value};
    end
  end

  // OUTBOUND FIFO
  cfg_fifo_out u_fifo_out (
    .clk_core   (clk_core),
    .core_clear (cfg_clear),
    .write_data (out_entry),
    .write_push (out_push),
    .write_full (out_full),
    .clk_sc     (clk_sc),
    .sc_rst_n   (sc_rst_n),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready)
  );

endmodule
