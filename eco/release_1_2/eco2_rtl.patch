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
@@ -31,13 +31,17 @@ module cfg #(
   output logic [2:0]      commit_mapping,
   output logic [15:0]     mode_next,
   output logic            status_read,
+  output logic            errors_read,
+  output logic            corrected_read,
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
@@ -59,6 +63,8 @@ module cfg #(
   localparam logic [7:0] REG_MODE_LO = 8'h03;
   localparam logic [7:0] REG_MODE_HI = 8'h04;
   localparam logic [7:0] REG_SLOTS = 8'h05;
+  localparam logic [7:0] REG_ERRORS = 8'h06;
+  localparam logic [7:0] REG_CORRECTED = 8'h07;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -179,7 +185,7 @@ module cfg #(
       OP_RAW_WRITE: body_in_range = (argument <= 4'd4) & (in_entry[7:6] == 2'b00);
       OP_READBACK: body_in_range = (argument <= 4'd4) & (in_entry[7:6] == 2'b00);
       OP_REG_WRITE: body_in_range = (in_entry[7:0] == REG_MODE_NEXT_LO) | (in_entry[7:0] == REG_MODE_NEXT_HI);
-      default: body_in_range = (in_entry[7:0] <= REG_SLOTS);
+      default: body_in_range = (in_entry[7:0] <= REG_CORRECTED);
     endcase
   end
 
@@ -205,11 +211,15 @@ module cfg #(
       REG_MODE_NEXT_HI: register_value = mode_next[15:8];
       REG_MODE_LO: register_value = mode_active[7:0];
       REG_MODE_HI: register_value = mode_active[15:8];
-      default: register_value = 8'(SLOTS);
+      REG_SLOTS: register_value = 8'(SLOTS);
+      REG_ERRORS: register_value = {6'd0, double_seen};
+      default: register_value = corrected;
     endcase
   end
 
   assign status_read = carry_out & (opcode == OP_REG_READ) & (first_byte == REG_STATUS);
+  assign errors_read = carry_out & (opcode == OP_REG_READ) & (first_byte == REG_ERRORS);
+  assign corrected_read = carry_out & (opcode == OP_REG_READ) & (first_byte == REG_CORRECTED);
 
   always_ff @(posedge clk_core) begin
     if (core_clear) begin
--- a/rtl/foix_elx.sv
+++ b/rtl/foix_elx.sv
@@ -60,6 +60,14 @@ module foix_elx #(
   logic                 commit_request;
   logic [2:0]           commit_mapping;
   logic                 status_read;
+  logic                 errors_read;
+  logic                 corrected_read;
+  logic                 ecc_set;
+  logic                 read_valid_next;
+  logic [7:0]           class_single;
+  logic [7:0]           class_double;
+  logic [1:0]           double_seen;
+  logic [7:0]           corrected;
 
   logic [31:0]          nibble;
   logic [32*SLOTS-1:0]  read_bits;
@@ -145,7 +153,9 @@ module foix_elx #(
     .pending            (pending),
     .running            (running),
     .commit_busy        (commit_busy),
-    .disagreement       (disagreement)
+    .disagreement       (disagreement),
+    .ecc_set            (ecc_set),
+    .read_valid_next    (read_valid_next)
   );
 
   // INGRESS AND STAGING
@@ -220,7 +230,24 @@ module foix_elx #(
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
+    .double_seen     (double_seen),
+    .corrected       (corrected)
   );
 
   // CROSSBAR AND EGRESS
@@ -273,13 +300,17 @@ module foix_elx #(
     .commit_mapping  (commit_mapping),
     .mode_next       (mode_next),
     .status_read     (status_read),
+    .errors_read     (errors_read),
+    .corrected_read  (corrected_read),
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
@@ -23,7 +23,9 @@ module frame_ctrl #(
   output logic            pending,
   output logic            running,
   output logic            commit_busy,
-  output logic            disagreement
+  output logic            disagreement,
+  output logic            ecc_set,          // set read by the decoders
+  output logic            read_valid_next   // egress valid of the word in the class registers
 );
 
   localparam int STATE_BITS = 24;
@@ -232,4 +234,7 @@ module frame_ctrl #(
   // A commit stays busy until the table address reads the new set.
   assign commit_busy = voted_pending | (voted_table_set != voted_active_set);
 
+  assign ecc_set = voted_ecc_set;
+  assign read_valid_next = voted_last_slot ? voted_running : voted_read_valid;
+
 endmodule
--- a/rtl/table_ecc.sv
+++ b/rtl/table_ecc.sv
@@ -5,18 +5,20 @@ module table_ecc (
   input  logic [4:0][63:0] capture_a,
   input  logic [4:0][63:0] capture_b,
   output logic [255:0]    corrected_select,
-  output logic            set_differ
+  output logic            set_differ,
+  output logic [7:0]      class_single,     // decoder d's code word had an odd-weight syndrome
+  output logic [7:0]      class_double      // decoder d's code word had a nonzero even-weight syndrome
 );
 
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
@@ -110,4 +112,25 @@ module table_ecc (
 
   assign corrected_select = corrected_q;
 
+  // ERROR CLASSES
+  // A code word is classed by the weight of its syndrome and not by the decode outcome, which
+  // would cost four times the gates on paths that already have little slack.
+  for (genvar d = 0; d < 8; d++) begin : g_class
+    assign single_error[d] = ^syndrome[d];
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
--- /dev/null
+++ b/rtl/table_errors.sv
@@ -0,0 +1,55 @@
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
+  output logic [1:0] double_seen,         // set B on bit 1
+  output logic [7:0] corrected
+);
+
+  logic       set_q;
+  logic       corrected_word;
+  logic       double_word;
+  logic [1:0] double_set;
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
+      double_seen <= (double_seen & {2{~errors_read}}) | double_set;
+    end
+  end
+
+  // CORRECTED READS
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      corrected <= 8'd0;
+    end else if (corrected_read) begin
+      corrected <= {7'd0, corrected_word};
+    end else if (corrected_word & (corrected != 8'hff)) begin
+      corrected <= corrected + 8'd1;
+    end
+  end
+
+endmodule
