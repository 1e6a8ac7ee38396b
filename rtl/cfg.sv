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
  output logic [4:0][63:0] pair_data,      // write registers of each pair, check pair on 4
  output logic [4:0][7:0] pair_byte_mask,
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
  logic        known;
  logic [3:0]  needed;
  logic        in_range;
  logic [7:0]  first_byte;                  // word or register address
  logic [71:0] packet;                      // last nine bytes of the body, last byte on top
  logic        packet_clk;
  logic [1:0]  wait_count;
  logic [3:0]  answer_opcode;
  logic [3:0]  answer_code;
  logic [3:0]  answer_length;
  logic [3:0]  answer_index;
  logic [7:0]  answer_value;
  logic        answer_readback;
  logic [8:0]  answer_q;                    // {last, byte} on its way to the outbound FIFO
  logic        answer_valid;

  logic [8:0]  in_entry;
  logic        in_available;
  logic        take_byte;
  logic        out_full;
  logic        out_push;
  logic [8:0]  out_entry;
  logic        answer_last;
  logic        answer_load;
  logic        table_set;
  logic [7:0]  readback_standby;
  logic [7:0]  readback_q;                  // standby byte, one cycle after its select
  logic [2:0]  readback_settle;             // readback_q does not hold the new byte yet

  logic [3:0]  header_needed;
  logic        header_known;
  logic        body_in_range;
  logic [3:0]  code;
  logic        carry_out;
  logic [7:0]  register_value;
  logic [7:0]  check_low;
  logic [7:0]  check_high;
  logic [4:0]  pair_write;
  logic [4:0]  pair_clk;
  logic [63:0] check_data_q;
  logic [7:0]  check_mask_q;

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
  // still being read by the egress path. It also waits for the last answer byte to enter the
  // outbound FIFO.
  always_comb begin
    case (state)
      IDLE: take_byte = in_available & ~commit_busy & ~answer_valid;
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
    packet <= {in_entry[7:0], packet[71:8]};
  end

  // JUDGEMENT
  // The opcode is decoded as the header is taken and the range as the first body byte is
  // taken, so the judgement at the last byte reads only flops. A correct length puts the word
  // or register address in the first body byte for every opcode, and a commit has no body.
  always_comb begin
    case (in_entry[7:4])
      OP_TABLE_WRITE: header_needed = 4'd9;
      OP_RAW_WRITE: header_needed = 4'd10;
      OP_READBACK: header_needed = 4'd1;
      OP_COMMIT: header_needed = 4'd0;
      OP_REG_WRITE: header_needed = 4'd2;
      default: header_needed = 4'd1;
    endcase
  end

  assign header_known = (in_entry[7:4] >= OP_TABLE_WRITE) & (in_entry[7:4] <= OP_REG_READ);

  always_comb begin
    case (opcode)
      OP_TABLE_WRITE: body_in_range = (argument <= 4'd3) & (in_entry[7:6] == 2'b00);
      OP_RAW_WRITE: body_in_range = (argument <= 4'd4) & (in_entry[7:6] == 2'b00);
      OP_READBACK: body_in_range = (argument <= 4'd4) & (in_entry[7:6] == 2'b00);
      OP_REG_WRITE: body_in_range = (in_entry[7:0] == REG_MODE_NEXT_LO) | (in_entry[7:0] == REG_MODE_NEXT_HI);
      default: body_in_range = (in_entry[7:0] <= REG_SLOTS);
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
    case (first_byte)
      REG_STATUS: register_value = {running, pending, active_mapping, active_set, disagreement, reset_seen};
      REG_MODE_NEXT_LO: register_value = mode_next[7:0];
      REG_MODE_NEXT_HI: register_value = mode_next[15:8];
      REG_MODE_LO: register_value = mode_active[7:0];
      REG_MODE_HI: register_value = mode_active[15:8];
      default: register_value = 8'(SLOTS);
    endcase
  end

  assign status_read = carry_out & (opcode == OP_REG_READ) & (first_byte == REG_STATUS);

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      mode_next <= 16'd0;
    end else if (carry_out & (opcode == OP_REG_WRITE)) begin
      if (first_byte == REG_MODE_NEXT_LO) begin
        mode_next[7:0] <= packet[71:64];
      end else begin
        mode_next[15:8] <= packet[71:64];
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
    .data  (packet[39:8]),
    .check (check_low)
  );

  ecc_encoder u_encoder_high (
    .data  (packet[71:40]),
    .check (check_high)
  );

  // PAIR WRITE REGISTERS
  // Each pair has its own write registers, loaded with the address stage on a write to that pair
  // and without reset, since they drive the macro pins. They load from the packet register a
  // cycle after the judgement, which is safe because the next packet is taken only after this
  // answer has left.
  assign pair_write = table_macro & {5{table_request & table_write}};

  for (genvar m = 0; m < 5; m++) begin : g_cg_pair
    clock_gate u_cg (
      .clk     (clk_core),
      .enable  (pair_write[m]),
      .scan_en (scan_en),
      .gclk    (pair_clk[m])
    );
  end

  for (genvar m = 0; m < 4; m++) begin : g_pair
    logic [63:0] write_data_q;
    logic [7:0]  byte_mask_q;

    always_ff @(posedge pair_clk[m]) begin
      write_data_q <= packet[71:8];
      byte_mask_q <= (opcode == OP_TABLE_WRITE) ? 8'hff : packet[7:0];
    end

    assign pair_data[m] = write_data_q;
    assign pair_byte_mask[m] = byte_mask_q;
  end

  // A table write loads the check pair into every byte pair of the check word and lets the
  // byte mask pick its own.
  always_ff @(posedge pair_clk[4]) begin
    if (opcode == OP_TABLE_WRITE) begin
      check_data_q <= {4{check_high, check_low}};
      check_mask_q <= 8'b0000_0011 << {argument[1:0], 1'b0};
    end else begin
      check_data_q <= packet[71:8];
      check_mask_q <= packet[7:0];
    end
  end

  assign pair_data[4] = check_data_q;
  assign pair_byte_mask[4] = check_mask_q;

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
        table_address <= first_byte[5:0];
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
      known <= 1'b0;
      needed <= 4'd0;
      in_range <= 1'b0;
      first_byte <= 8'd0;
      wait_count <= 2'd0;
      answer_opcode <= 4'd0;
      answer_code <= 4'd0;
      answer_length <= 4'd0;
      answer_index <= 4'd0;
      answer_value <= 8'd0;
      answer_readback <= 1'b0;
      readback_byte <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          answer_index <= 4'd0;
          in_range <= ~in_entry[3];         // commit argument, replaced by a first body byte
          if (take_byte) begin
            opcode <= in_entry[7:4];
            argument <= in_entry[3:0];
            byte_count <= 4'd0;
            known <= header_known;
            needed <= header_needed;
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
            if (byte_count == 4'd0) begin
              first_byte <= in_entry[7:0];
              in_range <= body_in_range;
            end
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
          if (answer_load) begin
            answer_index <= answer_index + 4'd1;
            readback_byte <= answer_index[2:0];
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
  assign readback_standby = table_set ? readback_a : readback_b;

  // READ-BACK REGISTER
  // The byte select is registered again in every channel, where the byte is picked and
  // registered, and the byte comes back to be registered here, so the answer waits three cycles
  // after each change of the select.
  always_ff @(posedge clk_core) begin
    readback_q <= readback_standby;
  end

  always_ff @(posedge clk_core) begin
    if (cfg_clear) begin
      readback_settle <= 3'b000;
    end else begin
      readback_settle <= {readback_settle[1:0], answer_load & answer_readback};
    end
  end

  // ANSWER
  assign answer_last = (answer_index == answer_length);

  always_comb begin
    if (answer_index == 4'd0) begin
      out_entry = {answer_last, answer_opcode, answer_code};
    end else if (answer_readback) begin
      out_entry = {answer_last, readback_q};
    end else begin
      out_entry = {answer_last, answer_value};
    end
  end

  // ANSWER REGISTER
  // The byte is registered before the FIFO write, so the read-back path from the channels ends
  // on nine flops and not on every FIFO entry.
  assign out_push = answer_valid & ~out_full;
  assign answer_load = (state == ANSWER) & (~answer_valid | ~out_full) & ~|readback_settle;

  always_ff @(posedge clk_core) begin
    if (cfg_clear) begin
      answer_valid <= 1'b0;
    end else if (answer_load) begin
      answer_valid <= 1'b1;
    end else if (out_push) begin
      answer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (answer_load) begin
      answer_q <= out_entry;
    end
  end

  // OUTBOUND FIFO
  cfg_fifo_out u_fifo_out (
    .clk_core   (clk_core),
    .core_clear (cfg_clear),
    .write_data (answer_q),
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
