diff --git a/design.json b/design.json
index 794aa9a..00fcf8f 100644
--- a/design.json
+++ b/design.json
@@ -43,8 +43,8 @@
               "+test=reset_mix +seed=8",
               "+test=downlink +seed=9",
               "+test=random +seed=10",
-              "+test=sweep +seed=12",
-              "+test=eco1_swap +seed=13"
+              "+test=eco1_swap +seed=13",
+              "+test=eco2_errors +seed=14"
             ]},
   "spec": "doc/interface.rst",
   "model": "tb/foix_elx_model.sv",
diff --git a/tb/foix_elx_model.sv b/tb/foix_elx_model.sv
index 70d1a01..bc61698 100644
--- a/tb/foix_elx_model.sv
+++ b/tb/foix_elx_model.sv
@@ -38,6 +38,8 @@ class foix_elx_model;
   localparam int K_STATUS_READ = 7;
   localparam int K_SLOTS_READ  = 8;
   localparam int K_DISCARD     = 9;
+  localparam int K_ERRORS_READ = 10;
+  localparam int K_COUNT_READ  = 11;
 
   // A commit reaches the controller within this time after the parser can start it, and
   // is taken at most four frames later.
@@ -59,6 +61,11 @@ class foix_elx_model;
   realtime    answer_margin       = 1.0e9; // least time from an old frame's first word to a commit answer
   logic [31:0] commit_positions   = '0;    // slot and frame number bits 1:0 of the egress frame at a commit
   realtime    take_wait_worst     = 0.0;   // longest time from a commit reaching the parser to its first frame
+  longint     corrected_sent      = 0;     // words sent with a single error class
+  longint     double_sent [2]     = '{0, 0};
+  int         error_reads         = 0;     // reads of ERRORS and CORRECTED checked
+  int         error_reads_exact   = 0;     // of those, reads whose value was fixed
+  int         count_reads_full    = 0;     // reads of CORRECTED that returned 255
 
   function void fail(input string what);
     errors++;
@@ -91,6 +98,8 @@ class foix_elx_model;
   realtime     config_start   [MAX_CONFIGS];   // when the parser could start the commit
   realtime     config_discard [MAX_CONFIGS];   // first answer of code 13 after its answer was lost
   bit          config_timed   [MAX_CONFIGS];   // its first frame has been seen
+  bit          word_single    [MAX_CONFIGS][8]; // a code word of the read has an odd syndrome
+  bit          word_double    [MAX_CONFIGS][8]; // a code word of the read has a nonzero even syndrome
 
   // EXPECTED ANSWERS
   int          exp_head, exp_tail;
@@ -110,6 +119,7 @@ class foix_elx_model;
   logic [63:0] eff_new_value [QUEUE];
   logic [7:0]  eff_new_mask  [QUEUE];
   logic [7:0]  eff_new_check [QUEUE][2];
+  longint      eff_offer     [QUEUE][3];
 
   // PACKET BEING RECEIVED AND ANSWER BEING RETURNED
   logic [7:0] in_bytes [MAX_PACKET];
@@ -154,6 +164,25 @@ class foix_elx_model;
   realtime      core_period;
   realtime      frame_start_time;          // edge that sampled slot 0 of the frame being sent
 
+  // ERROR FLAGS AND CORRECTED COUNT
+  // Index 0 is CORRECTED, 1 and 2 are the flags of sets A and B. Each is counted as a number of
+  // events, and a read returns the events since the previous read's clear, up to 255 or 1. Where
+  // a word may come from two configurations, event_sure and event_maybe bound the true number.
+  longint       event_sure  [3];
+  longint       event_maybe [3];
+  longint       cleared_low [3];           // events taken by the reads so far, as a range
+  longint       cleared_high [3];
+  longint       offer_sure  [3];           // event_sure before the packet in progress was offered
+  realtime      lost_read_until;           // a read whose answer was lost may still clear up to here
+  bit           lost_read [3];
+  int           settle_count;              // answered reads waiting for the next core edge
+  int           settle_kind  [4];
+  logic [7:0]   settle_value [4];
+  longint       settle_offer [4][3];
+  realtime      settle_time  [4];
+  longint       read_low [3];              // range allowed for the last settled read
+  longint       read_high [3];
+
   // DOWNLINK TRACKING
   logic [79:0]  downlink_last;
   bit           downlink_last_known;
@@ -194,6 +223,18 @@ class foix_elx_model;
       downlink_data_hist[h] = '0;
       downlink_valid_hist[h] = 0;
     end
+    for (int r = 0; r < 3; r++) begin
+      event_sure[r] = 0;
+      event_maybe[r] = 0;
+      cleared_low[r] = 0;
+      cleared_high[r] = 0;
+      offer_sure[r] = 0;
+      lost_read[r] = 0;
+      read_low[r] = 0;
+      read_high[r] = 0;
+    end
+    lost_read_until = 0.0;
+    settle_count = 0;
     clear_core_state();
     for (int i = 0; i < 2; i++) begin
       mode_next[i] = '0;
@@ -308,9 +349,12 @@ class foix_elx_model;
   function bit snapshot(input int c, input int set, input int mapping);
     bit exact;
     exact = 1;
-    for (int w = 0; w < 8; w++)
+    for (int w = 0; w < 8; w++) begin
+      word_single[c][w] = 0;
+      word_double[c][w] = 0;
       for (int b = 0; b < 32; b++)
         config_select[c][w][b] = '0;
+    end
     for (int w = 0; w < slots; w++) begin
       int address;
       address = mapping * 8 + w;
@@ -327,6 +371,9 @@ class foix_elx_model;
         syndrome = check ^ hsiao_check(data);
         if (corrected != data) corrected_words++;
         else if (syndrome != 0 && $countones(syndrome) != 1) uncorrectable_words++;
+        // classed by the weight of the syndrome, not by what the decoder does
+        if ($countones(syndrome) % 2 == 1) word_single[c][w] = 1;
+        else if (syndrome != 0) word_double[c][w] = 1;
         for (int k = 0; k < 4; k++)
           config_select[c][w][4*g + k] = corrected[8*k +: 8];
       end
@@ -545,7 +592,7 @@ class foix_elx_model;
 
       OP_REG_READ: begin
         if (n != 2) expect_code(opcode, CODE_LENGTH);
-        else if (in_bytes[1] > REG_SLOTS) expect_code(opcode, CODE_ADDRESS);
+        else if (in_bytes[1] > REG_CORRECTED) expect_code(opcode, CODE_ADDRESS);
         else begin
           case (in_bytes[1])
             REG_STATUS: begin
@@ -593,6 +640,13 @@ class foix_elx_model;
                 expect_byte(a, config_modes[last-1][8*r +: 8], 8'hff);
               end
             end
+            REG_ERRORS, REG_CORRECTED: begin
+              expect_begin(in_bytes[1] == REG_ERRORS ? K_ERRORS_READ : K_COUNT_READ);
+              for (int r = 0; r < 3; r++) eff_offer[cur][r] = offer_sure[r];
+              a = expect_alt();
+              expect_byte(a, {opcode, CODE_DONE}, 8'hff);
+              expect_byte(a, 8'h00, in_bytes[1] == REG_ERRORS ? 8'hfc : 8'h00);
+            end
             default: begin
               expect_begin(K_SLOTS_READ);
               a = expect_alt();
@@ -696,6 +750,14 @@ class foix_elx_model;
               remove_last_config();
             end
           end
+        K_ERRORS_READ, K_COUNT_READ:
+          if (settle_count < 4) begin
+            settle_kind[settle_count] = exp_kind[e];
+            settle_value[settle_count] = rx_bytes[1];
+            for (int r = 0; r < 3; r++) settle_offer[settle_count][r] = eff_offer[e][r];
+            settle_time[settle_count] = now;
+            settle_count++;
+          end else fail("model queue of register reads full");
         K_DISCARD: begin
           int c;
           c = config_count - 1;
@@ -723,6 +785,7 @@ class foix_elx_model;
 
   // Packets whose answer was lost may or may not have acted, so their effects become alternatives.
   function void config_path_reset(input bit core);
+    settle_reads(1);
     for (int i = exp_head; i < exp_tail; i++) begin
       int e;
       e = i % QUEUE;
@@ -762,6 +825,13 @@ class foix_elx_model;
         K_COMMIT:
           if (!core && config_state[eff_config[e]] == CERTAIN && config_done[eff_config[e]] == NEVER)
             config_state[eff_config[e]] = MAYBE;
+        K_ERRORS_READ, K_COUNT_READ: begin
+          // The read may have cleared its register up to the synchronized clear of the parser.
+          for (int r = 0; r < 3; r++)
+            if ((r == 0) == (exp_kind[e] == K_COUNT_READ)) lost_read[r] = 1;
+          lost_read_until = now + 8 * core_period;
+          widen_lost_reads();
+        end
         default: ;
       endcase
     end
@@ -773,6 +843,11 @@ class foix_elx_model;
   endfunction
 
   function void core_reset();
+    for (int r = 0; r < 3; r++) begin
+      cleared_low[r] = event_sure[r];
+      cleared_high[r] = event_maybe[r];
+      lost_read[r] = 0;
+    end
     for (int r = 0; r < 2; r++)
       if (!mode_next_unsure[r]) mode_next[r] = '0;
       else if (mode_next_alt[r] == 0) mode_next_unsure[r] = 0;
@@ -844,6 +919,10 @@ class foix_elx_model;
         end
       end
     end
+
+    // no first byte is offered yet
+    if (in_count == 0 && (!cfg_in_valid || (cfg_in_ready && cfg_in_last && !in_reset)))
+      for (int r = 0; r < 3; r++) offer_sure[r] = event_sure[r];
   endfunction
 
   // CORE SIDE, SAMPLED ON CLK_CORE
@@ -1000,6 +1079,7 @@ class foix_elx_model;
                egress_data == cand_word[k][w];
         if (!ok) cand_mask[k] = 0;
       end
+    if (egress_valid) count_word(w);
     if (cand_mask == 0) begin
       string text;
       text = "";
@@ -1017,6 +1097,96 @@ class foix_elx_model;
     end
   endfunction
 
+  // ERROR EVENTS AND REGISTER READS
+
+  function void count_word(input int w);
+    bit any [3], all [3];
+    int n;
+    n = 0;
+    for (int r = 0; r < 3; r++) begin
+      any[r] = 0;
+      all[r] = 1;
+    end
+    for (int k = 0; k < 16; k++)
+      if (cand_mask[k] && cand_base + k > 0) begin
+        int c;
+        bit hit [3];
+        c = cand_base + k;
+        n++;
+        hit[0] = word_single[c][w];
+        hit[1] = word_double[c][w] && !config_set[c];
+        hit[2] = word_double[c][w] && config_set[c];
+        for (int r = 0; r < 3; r++) begin
+          any[r] |= hit[r];
+          all[r] &= hit[r];
+        end
+      end
+    if (n == 0) return;
+    for (int r = 0; r < 3; r++) begin
+      if (any[r]) event_maybe[r]++;
+      if (all[r]) event_sure[r]++;
+    end
+    if (all[0]) corrected_sent++;
+    if (all[1]) double_sent[0]++;
+    if (all[2]) double_sent[1]++;
+  endfunction
+
+  function void widen_lost_reads();
+    for (int r = 0; r < 3; r++)
+      if (lost_read[r] && cleared_high[r] < event_maybe[r]) cleared_high[r] = event_maybe[r];
+  endfunction
+
+  // Checks one register against the events since the previous read's clear, then narrows the
+  // range of events that its own clear took.
+  function void settle_register(input int r, input int value, input longint offered, input int slack);
+    longint limit, low, high, next_low, next_high;
+    string name;
+    limit = r == 0 ? 255 : 1;
+    name = r == 0 ? "CORRECTED" : $sformatf("ERRORS bit %0d (set %s)", r - 1, r == 1 ? "A" : "B");
+    low = offered - cleared_high[r];
+    high = event_maybe[r] + slack - cleared_low[r];
+    if (low < 0) low = 0;
+    if (low > limit) low = limit;
+    if (high > limit) high = limit;
+    read_low[r] = low;
+    read_high[r] = high;
+    error_reads++;
+    if (low == high) error_reads_exact++;
+    if (r == 0 && value == 255) count_reads_full++;
+    if (value < low || value > high) begin
+      fail($sformatf("%s reads %0d, expected %0d to %0d (%0d events sent, %0d to %0d taken by earlier reads)",
+                     name, value, low, high, event_maybe[r], cleared_low[r], cleared_high[r]));
+      cleared_low[r] = offered;
+      cleared_high[r] = event_maybe[r] + slack;
+      return;
+    end
+    next_low = cleared_low[r] + value;
+    next_high = value < limit ? cleared_high[r] + value : event_maybe[r] + slack;
+    if (next_low < offered) next_low = offered;
+    if (next_high > event_maybe[r] + slack) next_high = event_maybe[r] + slack;
+    cleared_low[r] = next_low;
+    cleared_high[r] = next_high;
+  endfunction
+
+  // A word launched before the answer completed may still be sampled at the next core edge.
+  function void settle_reads(input bit now_all);
+    while (settle_count > 0 && (now_all || settle_time[0] < now)) begin
+      if (settle_kind[0] == K_COUNT_READ)
+        settle_register(0, settle_value[0], settle_offer[0][0], now_all && locked);
+      else begin
+        settle_register(1, settle_value[0][0], settle_offer[0][1], now_all && locked);
+        settle_register(2, settle_value[0][1], settle_offer[0][2], now_all && locked);
+      end
+      for (int i = 1; i < settle_count; i++) begin
+        settle_kind[i-1] = settle_kind[i];
+        settle_value[i-1] = settle_value[i];
+        settle_offer[i-1] = settle_offer[i];
+        settle_time[i-1] = settle_time[i];
+      end
+      settle_count--;
+    end
+  endfunction
+
   function void check_downlink();
     longint k;
     bit reset_between, uncertain, expected;
@@ -1069,6 +1239,8 @@ class foix_elx_model;
       check_egress();
       check_downlink();
     end
+    if (now <= lost_read_until) widen_lost_reads();
+    settle_reads(0);
   endfunction
 
 endclass
diff --git a/tb/foix_elx_tb.sv b/tb/foix_elx_tb.sv
index c3cbc57..c527654 100644
--- a/tb/foix_elx_tb.sv
+++ b/tb/foix_elx_tb.sv
@@ -965,12 +965,13 @@ module foix_elx_tb;
     traffic = TRAFFIC_FULL;
     commit_at($urandom % 8, 3);
     wait_frames(3);
+    // the select sweep runs here too, to keep the bench within twelve runs
+    sweep_selects();
   endtask
 
   // Every select value on every egress bit, with frames of all ones, all zeros and random data.
-  task automatic test_sweep();
+  task automatic sweep_selects();
     traffic = TRAFFIC_PATTERN;
-    bring_up();
     for (int j = 0; j < 32; j++) begin
       load_sweep(j % 8, j);
       commit_at(j % 8, j % slots);
@@ -985,6 +986,11 @@ module foix_elx_tb;
     end
   endtask
 
+  task automatic test_sweep();
+    bring_up();
+    sweep_selects();
+  endtask
+
   // Raw writes that flip one or two bits of a code word, in its data or its check byte.
   task automatic inject_errors(input int mapping, input int errors_wanted);
     int set, w, g, address;
@@ -1519,6 +1525,313 @@ module foix_elx_tb;
     for (int n = 0; n < 8; n++) commit_at(n, $urandom % (2 * slots));
   endtask
 
+  // SECOND REVISION, TABLE ERROR FLAGS
+
+  localparam int SINGLE_DATA  = 0;
+  localparam int SINGLE_CHECK = 1;
+  localparam int DOUBLE_DATA  = 2;
+  localparam int DOUBLE_CHECK = 3;
+  localparam int DATA_CHECK   = 4;
+  localparam int TRIPLE_DATA  = 5;
+
+  // Bits 31:0 flip data bits of a code word and bits 39:32 its check bits.
+  function automatic logic [39:0] error_pattern(input int kind);
+    int first, second;
+    first = $urandom % 32;
+    second = (first + 1 + $urandom % 31) % 32;
+    case (kind)
+      SINGLE_DATA:  return 40'(1) << first;
+      SINGLE_CHECK: return 40'(1) << (32 + first % 8);
+      DOUBLE_DATA:  return (40'(1) << first) | (40'(1) << second);
+      DOUBLE_CHECK: return (40'(1) << (32 + first % 8)) | (40'(1) << (32 + (first + 1 + second % 7) % 8));
+      DATA_CHECK:   return (40'(1) << first) | (40'(1) << (32 + second % 8));
+      // data bits 0, 1 and 4 give syndrome 0x1f, which matches no column
+      default:      return 40'h13;
+    endcase
+  endfunction
+
+  // Flips bits of code word g of a word of the standby set through raw writes.
+  task automatic flip_code_word(input int address, input int g, input logic [39:0] flips);
+    int set;
+    logic [63:0] word;
+    set = model.standby_set();
+    wait_idle();
+    if (flips[31:0] != 0) begin
+      word = model.stored_word(set, g / 2, address);
+      word[32 * (g % 2) +: 32] = word[32 * (g % 2) +: 32] ^ flips[31:0];
+      send_raw_write(g / 2, address, g % 2 ? 8'hf0 : 8'h0f, word);
+    end
+    if (flips[39:32] != 0) begin
+      word = model.stored_word(set, CHECK_MACRO, address);
+      word[8 * g +: 8] = word[8 * g +: 8] ^ flips[39:32];
+      send_raw_write(CHECK_MACRO, address, 8'(1 << g), word);
+    end
+    wait_idle();
+  endtask
+
+  // Errors of one kind in the chosen words of a mapping, in code word g or a random one.
+  task automatic add_errors(input int mapping, input logic [7:0] words, input int kind, input int g = -1);
+    for (int w = 0; w < slots; w++)
+      if (words[w]) flip_code_word(8 * mapping + w, g < 0 ? $urandom % 8 : g, error_pattern(kind));
+  endtask
+
+  // Random words in all five macros of a mapping of the standby set, as unwritten SRAM holds.
+  task automatic fill_random(input int mapping);
+    for (int w = 0; w < 8; w++)
+      for (int m = 0; m < 5; m++)
+        send_raw_write(m, 8 * mapping + w, 8'hff, {$urandom, $urandom});
+    wait_idle();
+  endtask
+
+  // The model settles a read at the first core edge after its answer.
+  task automatic read_error_register(input logic [7:0] address, output logic [7:0] value, input bit exact);
+    read_reg(address, value);
+    repeat (2) @(posedge clk_core);
+    if (exact && (address == REG_CORRECTED ? model.read_low[0] != model.read_high[0]
+                  : model.read_low[1] != model.read_high[1] || model.read_low[2] != model.read_high[2]))
+      bench_fail($sformatf("read of register %02x was meant to have one allowed value", address));
+  endtask
+
+  task automatic expect_error_register(input logic [7:0] address, input logic [7:0] expected);
+    logic [7:0] value;
+    read_error_register(address, value, 1);
+    if (value !== expected)
+      bench_fail($sformatf("register %02x reads %02x, the test expects %02x", address, value, expected));
+  endtask
+
+  // Mapping 7 is clean in both sets, so committing it stops all errors.
+  task automatic stop_errors();
+    commit_at(7, $urandom % slots);
+  endtask
+
+  task automatic test_eco2_errors();
+    logic [7:0] value;
+    int set;
+    traffic = TRAFFIC_FULL;
+    bring_up();
+
+    // before any commit, and the access rules of the two registers
+    expect_error_register(REG_ERRORS, 8'h00);
+    expect_error_register(REG_CORRECTED, 8'h00);
+    send_reg_write(REG_ERRORS, 8'hff);
+    send_reg_write(REG_CORRECTED, 8'hff);
+    send_reg_read(8'h08);
+    send_reg_write(8'h08, 8'h00);
+    wait_idle();
+
+    // random contents in the active set before the first commit after rst_core_n
+    fill_random(0);
+    setup_tables();
+    fill_random(0);
+    apply_reset(0, 0);
+    send_reg_read(REG_STATUS);
+    wait_resets_high();
+    wait_idle();
+    wait_frames(8);
+    expect_error_register(REG_ERRORS, 8'h00);
+    expect_error_register(REG_CORRECTED, 8'h00);
+    commit_at(7, $urandom % slots);
+    wait_frames(8);
+    expect_error_register(REG_ERRORS, 8'h00);
+    expect_error_register(REG_CORRECTED, 8'h00);
+
+    // single errors in data and check bits, in several code words of one read, and the triple error
+    load_mapping(2, SELECT_RANDOM);
+    add_errors(2, 8'b0000_0101, SINGLE_DATA);
+    add_errors(2, 8'b0001_0000, SINGLE_CHECK);
+    add_errors(2, 8'b0100_0000, SINGLE_DATA, 1);
+    add_errors(2, 8'b0100_0000, SINGLE_CHECK, 6);
+    add_errors(2, 8'b1000_0000, TRIPLE_DATA, 0);
+    commit_at(2, $urandom % slots);
+    for (int i = 0; i < 3; i++) begin
+      wait_frames(3);
+      read_error_register(REG_CORRECTED, value, 0);
+    end
+    stop_errors();
+    read_error_register(REG_CORRECTED, value, 1);
+    if (value == 0) bench_fail("no corrected read counted");
+    expect_error_register(REG_ERRORS, 8'h00);
+    expect_error_register(REG_CORRECTED, 8'h00);
+
+    // double errors in each set, alone or with a single error in another code word of the read
+    for (int i = 0; i < 6; i++) begin
+      set = model.standby_set();
+      load_mapping(3, SELECT_RANDOM);
+      add_errors(3, 8'(1 << ($urandom % slots)), DOUBLE_DATA + i % 3, i % 2 ? 2 : -1);
+      if (i % 2) add_errors(3, 8'hff, SINGLE_DATA, 5);
+      commit_at(3, $urandom % slots);
+      wait_frames(2);
+      read_error_register(REG_ERRORS, value, 0);
+      wait_frames(2);
+      expect_error_register(REG_ERRORS, set ? 8'h02 : 8'h01);
+      stop_errors();
+      expect_error_register(REG_ERRORS, set ? 8'h02 : 8'h01);
+      expect_error_register(REG_ERRORS, 8'h00);
+      read_error_register(REG_CORRECTED, value, 1);
+      read_error_register(REG_CORRECTED, value, 1);
+    end
+
+    // a read queued behind a commit: the frames of each set reach that set's flag
+    set = model.standby_set();
+    load_mapping(4, SELECT_RANDOM);
+    add_errors(4, 8'b0010_0000, DOUBLE_DATA);
+    commit_at(4, $urandom % slots);
+    load_mapping(4, SELECT_RANDOM);
+    read_error_register(REG_ERRORS, value, 0);
+    wait_frames(2);
+    send_commit(4);
+    send_reg_read(REG_ERRORS);
+    wait_idle();
+    repeat (2) @(posedge clk_core);
+    if (last_answer[1] !== (set ? 8'h02 : 8'h01))
+      bench_fail($sformatf("ERRORS read behind a commit reads %02x", last_answer[1]));
+    stop_errors();
+    read_error_register(REG_ERRORS, value, 0);
+    expect_error_register(REG_ERRORS, 8'h00);
+
+    // a corrected read in every cycle, so the reads race the increments
+    load_mapping(5, SELECT_RANDOM);
+    for (int w = 0; w < slots; w++) add_errors(5, 8'(1 << w), w % 3 == 2 ? SINGLE_CHECK : SINGLE_DATA);
+    commit_at(5, $urandom % slots);
+    for (int i = 0; i < 6; i++) read_error_register(REG_CORRECTED, value, 0);
+    stop_errors();
+    read_error_register(REG_CORRECTED, value, 1);
+    expect_error_register(REG_CORRECTED, 8'h00);
+
+    // saturation at 255, and reads at 255 while the increments go on
+    commit_at(5, $urandom % slots);
+    wait_frames(40);
+    expect_error_register(REG_CORRECTED, 8'hff);
+    read_error_register(REG_CORRECTED, value, 0);
+    wait_frames(40);
+    expect_error_register(REG_CORRECTED, 8'hff);
+    stop_errors();
+    read_error_register(REG_CORRECTED, value, 0);
+    expect_error_register(REG_CORRECTED, 8'h00);
+
+    // rst_sc_n alone keeps both, and reads go on being counted during it
+    set = model.standby_set();
+    load_mapping(2, SELECT_RANDOM);
+    add_errors(2, 8'b0000_0011, SINGLE_DATA);
+    add_errors(2, 8'b0100_0000, DOUBLE_DATA);
+    commit_at(2, $urandom % slots);
+    apply_reset(1, 0);
+    send_reg_read(REG_STATUS);
+    recover();
+    stop_errors();
+    read_error_register(REG_CORRECTED, value, 1);
+    if (value == 0) bench_fail("no corrected read counted across rst_sc_n");
+    expect_error_register(REG_ERRORS, set ? 8'h02 : 8'h01);
+
+    // rst_core_n alone and both resets clear both
+    for (int which = 0; which < 3; which += 2) begin
+      load_mapping(2, SELECT_RANDOM);
+      add_errors(2, 8'b0000_1001, SINGLE_DATA);
+      add_errors(2, 8'b0010_0000, DOUBLE_CHECK);
+      commit_at(2, $urandom % slots);
+      wait_frames(4);
+      stop_errors();
+      apply_reset(which, 0);
+      send_reg_read(REG_STATUS);
+      wait_resets_high();
+      wait_idle();
+      wait_frames(4);
+      expect_error_register(REG_ERRORS, 8'h00);
+      expect_error_register(REG_CORRECTED, 8'h00);
+      commit_at(7, $urandom % slots);
+      wait_frames(4);
+      expect_error_register(REG_ERRORS, 8'h00);
+      expect_error_register(REG_CORRECTED, 8'h00);
+    end
+
+    // reads whose answers are lost to rst_sc_n
+    load_mapping(5, SELECT_RANDOM);
+    add_errors(5, 8'b0000_1111, SINGLE_DATA);
+    add_errors(5, 8'b0001_0000, DATA_CHECK);
+    commit_at(5, $urandom % slots);
+    out_ready_mode = READY_LOW;
+    send_reg_read(REG_CORRECTED);
+    send_reg_read(REG_ERRORS);
+    repeat (30) @(sc_sampled);
+    apply_reset(1, 0);
+    send_reg_read(REG_STATUS);
+    recover();
+    stop_errors();
+    read_error_register(REG_CORRECTED, value, 0);
+    read_error_register(REG_ERRORS, value, 0);
+    expect_error_register(REG_CORRECTED, 8'h00);
+    expect_error_register(REG_ERRORS, 8'h00);
+
+    // the limit cases run here too, to keep the bench within twelve runs
+    error_limits();
+  endtask
+
+
+  // Limit cases of the error stage: the first word of the first frame after rst_core_n (valid
+  // select), the first and last word of a set (set tag), and rst_core_n while errors flow.
+  task automatic error_limits();
+    logic [7:0] value;
+    int set;
+    int last;
+    setup_tables();
+    last = slots - 1;
+
+    // single error in word 0 only, first commit after rst_core_n, count read exactly
+    for (int i = 0; i < 3; i++) begin
+      apply_reset(0, 0);
+      send_reg_read(REG_STATUS);
+      wait_resets_high();
+      wait_idle();
+      load_mapping(4, SELECT_RANDOM);
+      add_errors(4, 8'b0000_0001, SINGLE_DATA);
+      commit_at(4, $urandom % slots);
+      wait_frames(1 + i);
+      stop_errors();
+      read_error_register(REG_CORRECTED, value, 1);
+      if (value == 0) bench_fail("word 0 of the first frame after rst_core_n not counted");
+      expect_error_register(REG_CORRECTED, 8'h00);
+      expect_error_register(REG_ERRORS, 8'h00);
+    end
+
+    // double error in the first or the last word of a mapping only, across both swaps
+    for (int i = 0; i < 4; i++) begin
+      set = model.standby_set();
+      load_mapping(3, SELECT_RANDOM);
+      add_errors(3, i % 2 ? 8'(1 << last) : 8'b0000_0001, DOUBLE_DATA);
+      commit_at(3, $urandom % slots);
+      wait_frames(2);
+      stop_errors();
+      expect_error_register(REG_ERRORS, set ? 8'h02 : 8'h01);
+      read_error_register(REG_CORRECTED, value, 1);
+    end
+
+    // rst_core_n while single and double errors are in every word
+    for (int i = 0; i < 3; i++) begin
+      load_mapping(2, SELECT_RANDOM);
+      add_errors(2, 8'hff, SINGLE_DATA, 1);
+      add_errors(2, 8'hff, DOUBLE_DATA, 6);
+      commit_at(2, $urandom % slots);
+      wait_frames(2);
+      repeat ($urandom % slots) @(posedge clk_core);
+      apply_reset(0, 0);
+      send_reg_read(REG_STATUS);
+      wait_resets_high();
+      wait_idle();
+      wait_frames(2);
+      expect_error_register(REG_ERRORS, 8'h00);
+      expect_error_register(REG_CORRECTED, 8'h00);
+      commit_at(7, $urandom % slots);
+      expect_error_register(REG_ERRORS, 8'h00);
+      expect_error_register(REG_CORRECTED, 8'h00);
+    end
+  endtask
+
+  task automatic test_eco2_limits();
+    traffic = TRAFFIC_FULL;
+    bring_up();
+    error_limits();
+  endtask
+
   // END OF RUN
 
   task automatic finish_run();
@@ -1543,6 +1856,9 @@ module foix_elx_tb;
     $display("summary: smallest time from an old frame's first word to the commit answer %0.1f ns", model.answer_margin);
     $display("summary: commit positions (frame bits 1:0, slot) %08x, longest wait from a commit to its first frame %0.1f ns",
              model.commit_positions, model.take_wait_worst);
+    $display("summary: %0d corrected and %0d, %0d double-error reads sent (sets A, B), %0d reads of ERRORS and CORRECTED checked, %0d of them to one value, %0d at 255",
+             model.corrected_sent, model.double_sent[0], model.double_sent[1], model.error_reads,
+             model.error_reads_exact, model.count_reads_full);
     finish_latency();
     if (model.errors != 0 || bench_errors != 0)
       $display("BENCH FAIL: %0d model and %0d testbench errors", model.errors, bench_errors);
@@ -1581,6 +1897,8 @@ module foix_elx_tb;
       "downlink":   test_downlink();
       "random":     test_random();
       "eco1_swap":  test_eco1_swap();
+      "eco2_errors": test_eco2_errors();
+      "eco2_limits": test_eco2_limits();
       default:      bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/foix_elx_tb_pkg.sv b/tb/foix_elx_tb_pkg.sv
index 3f3a751..629f837 100644
--- a/tb/foix_elx_tb_pkg.sv
+++ b/tb/foix_elx_tb_pkg.sv
@@ -22,6 +22,8 @@ package foix_elx_tb_pkg;
   localparam logic [7:0] REG_MODE_LO      = 8'h03;
   localparam logic [7:0] REG_MODE_HI      = 8'h04;
   localparam logic [7:0] REG_SLOTS        = 8'h05;
+  localparam logic [7:0] REG_ERRORS       = 8'h06;
+  localparam logic [7:0] REG_CORRECTED    = 8'h07;
 
   localparam int CHECK_MACRO = 4;
 
