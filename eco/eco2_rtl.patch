--- a/design.json
+++ b/design.json
@@ -18,6 +18,7 @@
     "rtl/xbar.sv",
     "rtl/table_set.sv",
     "rtl/table_ecc.sv",
+    "rtl/table_errors.sv",
     "rtl/downlink_pipe.sv",
     "rtl/foix_elx.sv"
   ],
--- a/rtl/cfg.sv
+++ b/rtl/cfg.sv
@@ -31,13 +31,21 @@
   output logic [2:0]      commit_mapping,
   output logic [15:0]     mode_next,
   output logic            status_read,
+  output logic            errors_read,
+  output logic            corrected_read,
+  output logic            disagreement_given,
+  output logic            errors_given,
+  output logic            corrected_given,
+  output logic [7:0]      given_value,
   input  logic            commit_busy,
   input  logic            active_set,
   input  logic [2:0]      active_mapping,
   input  logic            pending,
   input  logic            running,
   input  logic            disagreement,
-  input  logic [15:0]     mode_active
+  input  logic [15:0]     mode_active,
+  input  logic [1:0]      double_seen,
+  input  logic [7:0]      corrected
 );
 
   localparam logic [3:0] OP_TABLE_WRITE = 4'd1;
@@ -59,6 +67,8 @@
   localparam logic [7:0] REG_MODE_LO = 8'h03;
   localparam logic [7:0] REG_MODE_HI = 8'h04;
   localparam logic [7:0] REG_SLOTS = 8'h05;
+  localparam logic [7:0] REG_ERRORS = 8'h06;
+  localparam logic [7:0] REG_CORRECTED = 8'h07;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -89,7 +99,8 @@
   logic [3:0]  answer_index;
   logic [7:0]  answer_value;
   logic        answer_readback;
-  logic [8:0]  answer_q;                    // {last, byte} on its way to the outbound FIFO
+  logic [9:0]  answer_q;                    // {marked, last, byte} on its way to the outbound FIFO
+  logic        answer_marked;               // the answer of a clearing read is being sent
   logic        answer_valid;
 
   logic [8:0]  in_entry;
@@ -110,6 +121,15 @@
   logic        body_in_range;
   logic [3:0]  code;
   logic        carry_out;
+  logic        clearing;
+  logic        judge_wait;
+  logic        held;                        // a clearing read's answer is not yet taken
+  logic [1:0]  held_register;               // bits 1:0 of that read's address
+  logic [7:0]  held_value;
+  logic        answer_taken;                // in clk_sc
+  logic        taken_core;
+  logic        cfg_clear_q;
+  logic        give_back;
   logic [7:0]  register_value;
   logic [7:0]  check_low;
   logic [7:0]  check_high;
@@ -179,7 +199,7 @@
       OP_RAW_WRITE: body_in_range = (argument <= 4'd4) & (in_entry[7:6] == 2'b00);
       OP_READBACK: body_in_range = (argument <= 4'd4) & (in_entry[7:6] == 2'b00);
       OP_REG_WRITE: body_in_range = (in_entry[7:0] == REG_MODE_NEXT_LO) | (in_entry[7:0] == REG_MODE_NEXT_HI);
-      default: body_in_range = (in_entry[7:0] <= REG_SLOTS);
+      default: body_in_range = (in_entry[7:0] <= REG_CORRECTED);
     endcase
   end
 
@@ -195,6 +215,11 @@
     end
   end
 
+  // A read of STATUS, ERRORS or CORRECTED waits in JUDGE until the answer of the one before it
+  // has been taken or dropped, so that only one returned value is ever held for a give-back.
+  assign clearing = (opcode == OP_REG_READ)
+                  & ((first_byte == REG_STATUS) | (first_byte == REG_ERRORS) | (first_byte == REG_CORRECTED));
+  assign judge_wait = clearing & (held | taken_core);
   assign carry_out = (state == JUDGE) & (code == CODE_DONE);
 
   // REGISTERS
@@ -205,11 +230,56 @@
       REG_MODE_NEXT_HI: register_value = mode_next[15:8];
       REG_MODE_LO: register_value = mode_active[7:0];
       REG_MODE_HI: register_value = mode_active[15:8];
-      default: register_value = 8'(SLOTS);
+      REG_SLOTS: register_value = 8'(SLOTS);
+      REG_ERRORS: register_value = {6'd0, double_seen};
+      default: register_value = corrected;
     endcase
   end
 
-  assign status_read = carry_out & (opcode == OP_REG_READ) & (first_byte == REG_STATUS);
+  assign status_read = carry_out & ~judge_wait & (opcode == OP_REG_READ) & (first_byte == REG_STATUS);
+  assign errors_read = carry_out & ~judge_wait & (opcode == OP_REG_READ) & (first_byte == REG_ERRORS);
+  assign corrected_read = carry_out & ~judge_wait & (opcode == OP_REG_READ) & (first_byte == REG_CORRECTED);
+
+  // CLEARING READS
+  // Each read of STATUS, ERRORS or CORRECTED clears what it returns. The value is held until the
+  // last byte of its answer is taken. A reset that drops the answer first gives the value back
+  // at the reset's release, since the host never received it. The held value is kept over the
+  // configuration reset, and the take is seen through a flag that rst_sc_n does not clear.
+  sync_2ff #(
+    .WIDTH (1)
+  ) u_sync_taken (
+    .clk   (clk_core),
+    .rst_n (1'b1),
+    .d     (answer_taken),
+    .q     (taken_core)
+  );
+
+  always_ff @(posedge clk_core) begin
+    cfg_clear_q <= cfg_clear;
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (core_clear) begin
+      held <= 1'b0;
+    end else if (carry_out & clearing & ~judge_wait) begin
+      held <= 1'b1;
+    end else if (taken_core | (cfg_clear_q & ~cfg_clear)) begin
+      held <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (carry_out & clearing & ~judge_wait) begin
+      held_register <= first_byte[1:0];
+      held_value <= register_value;
+    end
+  end
+
+  assign give_back = held & ~taken_core & cfg_clear_q & ~cfg_clear;
+  assign disagreement_given = give_back & ~held_register[1] & held_value[1];
+  assign errors_given = give_back & (held_register == 2'b10);
+  assign corrected_given = give_back & (held_register == 2'b11);
+  assign given_value = held_value;
 
   always_ff @(posedge clk_core) begin
     if (core_clear) begin
@@ -336,11 +406,13 @@
       answer_index <= 4'd0;
       answer_value <= 8'd0;
       answer_readback <= 1'b0;
+      answer_marked <= 1'b0;
       readback_byte <= 3'd0;
     end else begin
       case (state)
         IDLE: begin
           answer_index <= 4'd0;
+          answer_marked <= 1'b0;
           in_range <= ~in_entry[3];         // commit argument, replaced by a first body byte
           if (take_byte) begin
             opcode <= in_entry[7:4];
@@ -394,13 +466,16 @@
           answer_code <= code;
           answer_value <= register_value;
           answer_readback <= carry_out & (opcode == OP_READBACK);
+          answer_marked <= carry_out & clearing;
           wait_count <= 2'd2;
           if (carry_out & (opcode == OP_READBACK)) begin
             answer_length <= 4'd8;
             state <= READ_WAIT;
           end else if (carry_out & (opcode == OP_REG_READ)) begin
-            answer_length <= 4'd1;
-            state <= ANSWER;
+            if (!judge_wait) begin
+              answer_length <= 4'd1;
+              state <= ANSWER;
+            end
           end else if (carry_out & (opcode == OP_COMMIT)) begin
             answer_length <= 4'd0;
             state <= COMMIT_WAIT;
@@ -502,7 +577,7 @@
 
   always_ff @(posedge clk_core) begin
     if (answer_load) begin
-      answer_q <= out_entry;
+      answer_q <= {answer_marked & answer_last, out_entry};
     end
   end
 
@@ -510,7 +585,8 @@
   cfg_fifo_out u_fifo_out (
     .clk_core   (clk_core),
     .core_clear (cfg_clear),
-    .write_data (answer_q),
+    .write_data (answer_q[8:0]),
+    .write_marked (answer_q[9]),
     .write_push (out_push),
     .write_full (out_full),
     .clk_sc     (clk_sc),
@@ -518,7 +594,9 @@
     .out_data   (out_data),
     .out_last   (out_last),
     .out_valid  (out_valid),
-    .out_ready  (out_ready)
+    .out_ready  (out_ready),
+    .taken_request (held),
+    .taken      (answer_taken)
   );
 
 endmodule
--- a/rtl/cfg_fifo_out.sv
+++ b/rtl/cfg_fifo_out.sv
@@ -3,6 +3,7 @@
   input  logic       clk_core,
   input  logic       core_clear,
   input  logic [8:0] write_data,          // {last, byte}
+  input  logic       write_marked,        // last byte of a clearing read's answer
   input  logic       write_push,
   output logic       write_full,
   input  logic       clk_sc,
@@ -10,10 +11,15 @@
   output logic [7:0] out_data,
   output logic       out_last,
   output logic       out_valid,
-  input  logic       out_ready
+  input  logic       out_ready,
+  input  logic       taken_request,       // clk_core level, high while a clearing read is held
+  output logic       taken                // the marked byte was taken, in clk_sc
 );
 
   logic [8:0] entry [8];
+  logic [7:0] entry_marked;
+  logic       out_marked;
+  logic       request_sc;
   logic [3:0] write_count;
   logic [3:0] write_next;
   logic [3:0] write_gray;
@@ -51,6 +57,7 @@
   always_ff @(posedge clk_core) begin
     if (write_push) begin
       entry[write_count[2:0]] <= write_data;
+      entry_marked[write_count[2:0]] <= write_marked;
     end
   end
 
@@ -75,18 +82,37 @@
       read_gray <= 4'd0;
       out_valid <= 1'b0;
       out_last <= 1'b0;
+      out_marked <= 1'b0;
       out_data <= 8'd0;
     end else if (load) begin
       read_count <= read_next;
       read_gray <= read_next ^ (read_next >> 1);
       out_valid <= 1'b1;
       out_last <= entry[read_count[2:0]][8];
+      out_marked <= entry_marked[read_count[2:0]];
       out_data <= entry[read_count[2:0]][7:0];
     end else if (out_ready) begin
       out_valid <= 1'b0;
       out_last <= 1'b0;
+      out_marked <= 1'b0;
       out_data <= 8'd0;
     end
   end
 
+  // TAKE OF A MARKED BYTE
+  // The flag has no reset, so a take just before rst_sc_n still reaches clk_core. It falls once
+  // clk_core drops its request.
+  sync_2ff #(
+    .WIDTH (1)
+  ) u_sync_request (
+    .clk   (clk_sc),
+    .rst_n (1'b1),
+    .d     (taken_request),
+    .q     (request_sc)
+  );
+
+  always_ff @(posedge clk_sc) begin
+    taken <= request_sc & (taken | (out_valid & out_ready & out_marked));
+  end
+
 endmodule
--- a/rtl/foix_elx.sv
+++ b/rtl/foix_elx.sv
@@ -60,6 +60,18 @@
   logic                 commit_request;
   logic [2:0]           commit_mapping;
   logic                 status_read;
+  logic                 errors_read;
+  logic                 corrected_read;
+  logic                 disagreement_given;
+  logic                 errors_given;
+  logic                 corrected_given;
+  logic [7:0]           given_value;
+  logic                 ecc_set;
+  logic                 read_valid_next;
+  logic [7:0]           class_single;
+  logic [7:0]           class_double;
+  logic [1:0]           double_seen;
+  logic [7:0]           corrected;
 
   logic [31:0]          nibble;
   logic [32*SLOTS-1:0]  read_bits;
@@ -130,6 +142,7 @@
     .commit_mapping     (commit_mapping),
     .mode_next          (mode_next),
     .status_read        (status_read),
+    .disagreement_given (disagreement_given),
     .set_differ         (set_differ),
     .slot               (slot),
     .first_word         (first_word),
@@ -145,7 +158,9 @@
     .pending            (pending),
     .running            (running),
     .commit_busy        (commit_busy),
-    .disagreement       (disagreement)
+    .disagreement       (disagreement),
+    .ecc_set            (ecc_set),
+    .read_valid_next    (read_valid_next)
   );
 
   // INGRESS AND STAGING
@@ -220,7 +235,27 @@
     .capture_a        (capture_a),
     .capture_b        (capture_b),
     .corrected_select (corrected_select),
-    .set_differ       (set_differ)
+    .set_differ       (set_differ),
+    .class_single     (class_single),
+    .class_double     (class_double)
+  );
+
+  // TABLE ERRORS
+  // Cleared by the core reset only, so the count goes on while the configuration path is reset.
+  table_errors u_errors (
+    .clk             (clk_core),
+    .clear           (core_clear),
+    .class_single    (class_single),
+    .class_double    (class_double),
+    .ecc_set         (ecc_set),
+    .read_valid_next (read_valid_next),
+    .errors_read     (errors_read),
+    .corrected_read  (corrected_read),
+    .errors_given    (errors_given),
+    .corrected_given (corrected_given),
+    .given_value     (given_value),
+    .double_seen     (double_seen),
+    .corrected       (corrected)
   );
 
   // CROSSBAR AND EGRESS
@@ -273,13 +308,21 @@
     .commit_mapping  (commit_mapping),
     .mode_next       (mode_next),
     .status_read     (status_read),
+    .errors_read     (errors_read),
+    .corrected_read  (corrected_read),
+    .disagreement_given (disagreement_given),
+    .errors_given    (errors_given),
+    .corrected_given (corrected_given),
+    .given_value     (given_value),
     .commit_busy     (commit_busy),
     .active_set      (active_set),
     .active_mapping  (active_mapping),
     .pending         (pending),
     .running         (running),
     .disagreement    (disagreement),
-    .mode_active     (mode_active)
+    .mode_active     (mode_active),
+    .double_seen     (double_seen),
+    .corrected       (corrected)
   );
 
   // DOWNLINK
--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -8,6 +8,7 @@
   input  logic [2:0]      commit_mapping,
   input  logic [15:0]     mode_next,
   input  logic            status_read,
+  input  logic            disagreement_given, // a reset dropped a STATUS answer with bit 1 set
   input  logic            set_differ,       // a channel's set select flops disagree
   output logic [2:0]      slot,
   output logic            first_word,
@@ -23,7 +24,9 @@
   output logic            pending,
   output logic            running,
   output logic            commit_busy,
-  output logic            disagreement
+  output logic            disagreement,
+  output logic            ecc_set,          // set read by the decoders
+  output logic            read_valid_next   // egress valid of the word in the class registers
 );
 
   localparam int STATE_BITS = 24;
@@ -196,7 +199,7 @@
     if (clear) begin
       disagreement <= 1'b0;
     end else begin
-      disagreement <= (disagreement & ~status_read) | differ;
+      disagreement <= (disagreement & ~status_read) | differ | disagreement_given;
     end
   end
 
@@ -232,4 +235,7 @@
   // A commit stays busy until the table address reads the new set.
   assign commit_busy = voted_pending | (voted_table_set != voted_active_set);
 
+  assign ecc_set = voted_ecc_set;
+  assign read_valid_next = voted_last_slot ? voted_running : voted_read_valid;
+
 endmodule
--- a/rtl/table_ecc.sv
+++ b/rtl/table_ecc.sv
@@ -5,18 +5,28 @@
   input  logic [4:0][63:0] capture_a,
   input  logic [4:0][63:0] capture_b,
   output logic [255:0]    corrected_select,
-  output logic            set_differ
+  output logic            set_differ,
+  output logic [7:0]      class_single,     // decoder d corrected a single error
+  output logic [7:0]      class_double      // decoder d found an uncorrectable error
 );
 
+  // H matrix columns of data bits 31 down to 0
+  localparam logic [255:0] COLUMNS = {
+    8'he0, 8'hd0, 8'hc8, 8'hc4, 8'hc2, 8'hb0, 8'ha8, 8'ha4,
+    8'h98, 8'h94, 8'h85, 8'h83, 8'h70, 8'h68, 8'h64, 8'h62,
+    8'h58, 8'h45, 8'h43, 8'h38, 8'h2a, 8'h25, 8'h23, 8'h1a,
+    8'h19, 8'h16, 8'h15, 8'h13, 8'h0e, 8'h0d, 8'h0b, 8'h07
+  };
+
   logic [4:0][63:0] word;
   logic [4:0]      channel_differ;
   logic [255:0]    corrected;
   logic [255:0]    corrected_q;
-
-  // The syndromes stay on the decoder ports for the table error flags of the second revision.
-  /* verilator lint_off UNUSEDSIGNAL */
   logic [7:0][7:0] syndrome;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic [7:0]      single_error;
+  logic [7:0]      double_error;
+  logic [7:0]      class_single_q;
+  logic [7:0]      class_double_q;
 
   // SET MULTIPLEXERS
   // Each channel loads its own three set select flops with what the controller copies load
@@ -110,4 +120,35 @@
 
   assign corrected_select = corrected_q;
 
+  // ERROR CLASSES
+  // A syndrome that equals a data column or has one bit set is a corrected error. Every other
+  // nonzero syndrome is uncorrectable, whatever its weight.
+  function automatic logic correctable(input logic [7:0] value);
+    correctable = 1'b0;
+    for (int i = 0; i < 8; i++) begin
+      correctable = correctable | (value == 8'(1 << i));
+    end
+    for (int i = 0; i < 32; i++) begin
+      correctable = correctable | (value == COLUMNS[8*i +: 8]);
+    end
+  endfunction
+
+  for (genvar d = 0; d < 8; d++) begin : g_class
+    assign single_error[d] = correctable(syndrome[d]);
+    assign double_error[d] = (syndrome[d] != 8'd0) & ~single_error[d];
+  end
+
+  // CLASS REGISTERS
+  // Each decoder's two classes are registered beside it, at the edge that loads the corrected
+  // select register, because the syndromes hold for one cycle only. The OR over the decoders
+  // follows in the next cycle, in the error registers' own cones, so only the classification
+  // follows the syndrome in this cycle.
+  always_ff @(posedge clk) begin
+    class_single_q <= single_error;
+    class_double_q <= double_error;
+  end
+
+  assign class_single = class_single_q;
+  assign class_double = class_double_q;
+
 endmodule
--- a/rtl/table_errors.sv
+++ b/rtl/table_errors.sv
@@ -0,0 +1,62 @@
+// Double-error flags of the two table sets and the count of corrected reads.
+module table_errors (
+  input  logic       clk,
+  input  logic       clear,
+  input  logic [7:0] class_single,        // classes of each decoder's word, registered beside it
+  input  logic [7:0] class_double,
+  input  logic       ecc_set,             // set read by the decoders
+  input  logic       read_valid_next,     // egress valid of the word in the class registers
+  input  logic       errors_read,
+  input  logic       corrected_read,
+  input  logic       errors_given,        // a reset dropped the answer of a read of ERRORS
+  input  logic       corrected_given,     // a reset dropped the answer of a read of CORRECTED
+  input  logic [7:0] given_value,         // what that read returned
+  output logic [1:0] double_seen,         // set B on bit 1
+  output logic [7:0] corrected
+);
+
+  logic       set_q;
+  logic       corrected_word;
+  logic       double_word;
+  logic [1:0] double_set;
+  logic [8:0] count_sum;
+
+  // SET TAG
+  // Each word is tagged with the set of its own read, so words on both sides of a swap reach
+  // the flags of their own sets.
+  always_ff @(posedge clk) begin
+    set_q <= ecc_set;
+  end
+
+  // WORD CLASSES
+  // The OR over the eight decoders sits between the class registers and these registers.
+  assign corrected_word = read_valid_next & (class_single != 8'd0);
+  assign double_word = read_valid_next & (class_double != 8'd0);
+  assign double_set[0] = double_word & ~set_q;
+  assign double_set[1] = double_word & set_q;
+
+  // DOUBLE-ERROR FLAGS
+  // An error recorded at the edge of a read is kept, so none is lost between two reads.
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      double_seen <= 2'b00;
+    end else begin
+      double_seen <= (double_seen & {2{~errors_read}}) | double_set | (given_value[1:0] & {2{errors_given}});
+    end
+  end
+
+  // CORRECTED READS
+  // A count given back after a dropped answer adds to the reads counted since, up to 255.
+  assign count_sum = 9'(corrected) + 9'(corrected_given ? given_value : 8'd0) + 9'(corrected_word);
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      corrected <= 8'd0;
+    end else if (corrected_read) begin
+      corrected <= {7'd0, corrected_word};
+    end else begin
+      corrected <= count_sum[8] ? 8'hff : count_sum[7:0];
+    end
+  end
+
+endmodule
