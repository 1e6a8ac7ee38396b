--- a/design.json
+++ b/design.json
@@ -37,14 +37,14 @@
               "+test=mappings +seed=2",
               "+test=ecc +seed=3",
               "+test=commits +seed=4",
-              "+test=packets +seed=5",
               "+test=reset_core +seed=6",
               "+test=reset_sc +seed=7",
               "+test=reset_mix +seed=8",
-              "+test=downlink +seed=9",
               "+test=random +seed=10",
-              "+test=sweep +seed=12",
-              "+test=eco1_swap +seed=13"
+              "+test=eco1_swap +seed=13",
+              "+test=eco2_errors +seed=14",
+              "+test=eco2_uncorrectable +seed=15",
+              "+test=eco2_lost_read +seed=16"
             ]},
   "spec": "doc/interface.rst",
   "model": "tb/foix_elx_model.sv",
--- a/tb/foix_elx_model.sv
+++ b/tb/foix_elx_model.sv
@@ -38,6 +38,8 @@
   localparam int K_STATUS_READ = 7;
   localparam int K_SLOTS_READ  = 8;
   localparam int K_DISCARD     = 9;
+  localparam int K_ERRORS_READ = 10;
+  localparam int K_COUNT_READ  = 11;
 
   // A commit reaches the controller within this time after the parser can start it, and
   // is taken at most four frames later.
@@ -59,6 +61,11 @@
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
@@ -91,6 +98,8 @@
   realtime     config_start   [MAX_CONFIGS];   // when the parser could start the commit
   realtime     config_discard [MAX_CONFIGS];   // first answer of code 13 after its answer was lost
   bit          config_timed   [MAX_CONFIGS];   // its first frame has been seen
+  bit          word_single    [MAX_CONFIGS][8]; // a code word of the read has a corrected error
+  bit          word_double    [MAX_CONFIGS][8]; // a code word of the read has an uncorrectable error
 
   // EXPECTED ANSWERS
   int          exp_head, exp_tail;
@@ -110,6 +119,8 @@
   logic [63:0] eff_new_value [QUEUE];
   logic [7:0]  eff_new_mask  [QUEUE];
   logic [7:0]  eff_new_check [QUEUE][2];
+  longint      eff_offer     [QUEUE][3];
+  bit          eff_waits     [QUEUE];          // a clearing read behind another one's answer
 
   // PACKET BEING RECEIVED AND ANSWER BEING RETURNED
   logic [7:0] in_bytes [MAX_PACKET];
@@ -154,6 +165,23 @@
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
@@ -194,6 +222,16 @@
       downlink_data_hist[h] = '0;
       downlink_valid_hist[h] = 0;
     end
+    for (int r = 0; r < 3; r++) begin
+      event_sure[r] = 0;
+      event_maybe[r] = 0;
+      cleared_low[r] = 0;
+      cleared_high[r] = 0;
+      offer_sure[r] = 0;
+      read_low[r] = 0;
+      read_high[r] = 0;
+    end
+    settle_count = 0;
     clear_core_state();
     for (int i = 0; i < 2; i++) begin
       mode_next[i] = '0;
@@ -308,9 +346,12 @@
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
@@ -327,6 +368,8 @@
         syndrome = check ^ hsiao_check(data);
         if (corrected != data) corrected_words++;
         else if (syndrome != 0 && $countones(syndrome) != 1) uncorrectable_words++;
+        if (syndrome != 0 && hsiao_correctable(syndrome)) word_single[c][w] = 1;
+        else if (syndrome != 0) word_double[c][w] = 1;
         for (int k = 0; k < 4; k++)
           config_select[c][w][4*g + k] = corrected[8*k +: 8];
       end
@@ -545,12 +588,13 @@
 
       OP_REG_READ: begin
         if (n != 2) expect_code(opcode, CODE_LENGTH);
-        else if (in_bytes[1] > REG_SLOTS) expect_code(opcode, CODE_ADDRESS);
+        else if (in_bytes[1] > REG_CORRECTED) expect_code(opcode, CODE_ADDRESS);
         else begin
           case (in_bytes[1])
             REG_STATUS: begin
               expect_begin(K_STATUS_READ);
               eff_config[cur] = last;
+              eff_waits[cur] = clearing_read_ahead();
               a = expect_alt();
               expect_byte(a, {opcode, CODE_DONE}, 8'hff);
               expect_byte(a, status_byte(last, 0), status_care(last));
@@ -593,6 +637,14 @@
                 expect_byte(a, config_modes[last-1][8*r +: 8], 8'hff);
               end
             end
+            REG_ERRORS, REG_CORRECTED: begin
+              expect_begin(in_bytes[1] == REG_ERRORS ? K_ERRORS_READ : K_COUNT_READ);
+              for (int r = 0; r < 3; r++) eff_offer[cur][r] = offer_sure[r];
+              eff_waits[cur] = clearing_read_ahead();
+              a = expect_alt();
+              expect_byte(a, {opcode, CODE_DONE}, 8'hff);
+              expect_byte(a, 8'h00, in_bytes[1] == REG_ERRORS ? 8'hfc : 8'h00);
+            end
             default: begin
               expect_begin(K_SLOTS_READ);
               a = expect_alt();
@@ -696,6 +748,14 @@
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
@@ -710,6 +770,7 @@
         default: ;
       endcase
     end
+    if (is_clearing(exp_kind[e])) release_waiting_read();
     exp_head++;
     rx_count = 0;
 
@@ -722,7 +783,10 @@
   // CONFIGURATION PATH RESET
 
   // Packets whose answer was lost may or may not have acted, so their effects become alternatives.
+  // A read of ERRORS or CORRECTED whose answer is lost gives back what it returned when the reset
+  // is released, so it leaves the registers as if never carried out, and rst_core_n clears them.
   function void config_path_reset(input bit core);
+    settle_reads(1);
     for (int i = exp_head; i < exp_tail; i++) begin
       int e;
       e = i % QUEUE;
@@ -773,6 +837,10 @@
   endfunction
 
   function void core_reset();
+    for (int r = 0; r < 3; r++) begin
+      cleared_low[r] = event_sure[r];
+      cleared_high[r] = event_maybe[r];
+    end
     for (int r = 0; r < 2; r++)
       if (!mode_next_unsure[r]) mode_next[r] = '0;
       else if (mode_next_alt[r] == 0) mode_next_unsure[r] = 0;
@@ -844,6 +912,10 @@
         end
       end
     end
+
+    // no first byte is offered yet
+    if (in_count == 0 && (!cfg_in_valid || (cfg_in_ready && cfg_in_last && !in_reset)))
+      for (int r = 0; r < 3; r++) offer_sure[r] = event_sure[r];
   endfunction
 
   // CORE SIDE, SAMPLED ON CLK_CORE
@@ -1000,6 +1072,7 @@
                egress_data == cand_word[k][w];
         if (!ok) cand_mask[k] = 0;
       end
+    if (egress_valid) count_word(w);
     if (cand_mask == 0) begin
       string text;
       text = "";
@@ -1017,6 +1090,117 @@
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
+  function bit is_clearing(input int kind);
+    return kind == K_STATUS_READ || kind == K_ERRORS_READ || kind == K_COUNT_READ;
+  endfunction
+
+  // A read of STATUS, ERRORS or CORRECTED is carried out only once the answer of the one before
+  // it is taken, so every word sent before that answer is counted by this read or an earlier one.
+  function bit clearing_read_ahead();
+    for (int i = exp_head; i < exp_tail - 1; i++)
+      if (is_clearing(exp_kind[i % QUEUE])) return 1;
+    return 0;
+  endfunction
+
+  function void release_waiting_read();
+    for (int i = exp_head + 1; i < exp_tail; i++) begin
+      int e;
+      e = i % QUEUE;
+      if (is_clearing(exp_kind[e])) begin
+        if (eff_waits[e])
+          for (int r = 0; r < 3; r++)
+            if (eff_offer[e][r] < event_sure[r]) eff_offer[e][r] = event_sure[r];
+        eff_waits[e] = 0;
+        return;
+      end
+    end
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
@@ -1069,6 +1253,7 @@
       check_egress();
       check_downlink();
     end
+    settle_reads(0);
   endfunction
 
 endclass
--- a/tb/foix_elx_tb.sv
+++ b/tb/foix_elx_tb.sv
@@ -965,12 +965,13 @@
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
@@ -985,6 +986,11 @@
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
@@ -1145,9 +1151,14 @@
   endtask
 
   task automatic test_packets();
-    logic [7:0] value;
     traffic = TRAFFIC_GAPS;
     bring_up();
+    packet_checks();
+  endtask
+
+  task automatic packet_checks();
+    logic [7:0] value;
+    traffic = TRAFFIC_GAPS;
     // registers
     for (int a = 0; a < 8; a++) read_reg(8'(a), value);
     for (int i = 0; i < 6; i++) begin
@@ -1350,9 +1361,14 @@
   endtask
 
   task automatic test_downlink();
-    logic [7:0] value;
     traffic = TRAFFIC_GAPS;
     bring_up();
+    downlink_rounds();
+  endtask
+
+  task automatic downlink_rounds();
+    logic [7:0] value;
+    traffic = TRAFFIC_GAPS;
     for (int round = 0; round < 3; round++) begin
       downlink_pattern = DOWNLINK_SINGLE;
       repeat (200) @(posedge clk_core);
@@ -1519,6 +1535,584 @@
     for (int n = 0; n < 8; n++) commit_at(n, $urandom % (2 * slots));
   endtask
 
+  // SECOND REVISION, TABLE ERROR FLAGS
+
+  localparam int SINGLE_DATA   = 0;
+  localparam int SINGLE_CHECK  = 1;
+  localparam int DOUBLE_DATA   = 2;
+  localparam int DOUBLE_CHECK  = 3;
+  localparam int DATA_CHECK    = 4;
+  localparam int MISCORRECTED  = 5;
+  localparam int UNCORRECTABLE = 6;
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
+      // data bits 0, 1 and 5 give syndrome 0x19, the column of data bit 7
+      MISCORRECTED: return 40'h23;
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
+    // single errors in data and check bits, in several code words of one read, and a miscorrected triple
+    load_mapping(2, SELECT_RANDOM);
+    add_errors(2, 8'b0000_0101, SINGLE_DATA);
+    add_errors(2, 8'b0001_0000, SINGLE_CHECK);
+    add_errors(2, 8'b0100_0000, SINGLE_DATA, 1);
+    add_errors(2, 8'b0100_0000, SINGLE_CHECK, 6);
+    add_errors(2, 8'b1000_0000, MISCORRECTED, 0);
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
+  // SECOND REVISION, UNCORRECTABLE CODE WORDS AND LOST READS
+
+  function automatic logic [7:0] flip_syndrome(input logic [39:0] flips);
+    return hsiao_check(flips[31:0]) ^ flips[39:32];
+  endfunction
+
+  // Several bits of one code word flipped, drawn until the syndrome falls in the wanted class.
+  function automatic logic [39:0] random_flips(input int kind);
+    logic [39:0] flips;
+    logic [7:0]  syndrome;
+    bit          done;
+    do begin
+      flips = '0;
+      case (kind)
+        0: while ($countones(flips) < 3 + 2 * ($urandom % 2)) flips[$urandom % 32] = 1'b1;
+        1: while ($countones(flips) < 3) flips[$urandom % 32] = 1'b1;
+        2: while ($countones(flips) < 3) flips[32 + $urandom % 8] = 1'b1;
+        default: while ($countones(flips) < 3 + $urandom % 4) flips[$urandom % 40] = 1'b1;
+      endcase
+      syndrome = flip_syndrome(flips);
+      case (kind)
+        0: done = $countones(syndrome) % 2 == 1 && !hsiao_correctable(syndrome);
+        1: done = hsiao_correctable(syndrome);
+        default: done = syndrome != 0;
+      endcase
+    end while (!done);
+    return flips;
+  endfunction
+
+  // Every nonzero syndrome of one class reaches every decoder through the check bytes of mapping
+  // 3. In pass p, code word g of word w gets entry 8p + w + g of the class's list.
+  task automatic syndrome_sweep(input bit single);
+    logic [7:0] list [256];
+    logic [7:0] value;
+    int         count;
+    count = 0;
+    for (int s = 1; s < 256; s++)
+      if (hsiao_correctable(8'(s)) == single) begin
+        list[count] = 8'(s);
+        count++;
+      end
+    for (int p = 0; p < (count + 7) / 8; p++) begin
+      int set;
+      set = model.standby_set();
+      if (p < 2) load_mapping(3, SELECT_RANDOM);
+      for (int w = 0; w < slots; w++) begin
+        logic [63:0] check;
+        for (int g = 0; g < 8; g++) begin
+          logic [63:0] data;
+          data = model.stored_word(set, g / 2, 8 * 3 + w);
+          check[8*g +: 8] = hsiao_check(data[32 * (g % 2) +: 32]) ^ list[(8 * p + w + g) % count];
+        end
+        send_raw_write(CHECK_MACRO, 8 * 3 + w, 8'hff, check);
+      end
+      wait_idle();
+      commit_at(3, $urandom % slots);
+      if (single) begin
+        expect_error_register(REG_ERRORS, 8'h00);
+        read_error_register(REG_CORRECTED, value, 0);
+        if (value == 0) bench_fail($sformatf("no corrected read in pass %0d of the syndrome sweep", p));
+      end else begin
+        expect_error_register(REG_CORRECTED, 8'h00);
+        read_error_register(REG_ERRORS, value, 0);
+        if (!value[set]) bench_fail($sformatf("no uncorrectable read in pass %0d of the syndrome sweep", p));
+      end
+    end
+    stop_errors();
+    read_error_register(REG_CORRECTED, value, 0);
+    read_error_register(REG_ERRORS, value, 0);
+  endtask
+
+  task automatic test_eco2_uncorrectable();
+    logic [7:0]  value;
+    logic [63:0] word;
+    logic [39:0] flips;
+    traffic = TRAFFIC_FULL;
+    bring_up();
+
+    // set A active, mapping 3 of set B written, data bits 0, 1 and 4 of word {3, 0} flipped
+    load_mapping(3, SELECT_RANDOM);
+    send_read_back(0, 8'h18);
+    wait_idle();
+    for (int k = 0; k < 8; k++) word[8*k +: 8] = last_answer[1 + k];
+    flips = error_pattern(UNCORRECTABLE);
+    send_raw_write(0, 8'h18, 8'h01, word ^ 64'(flips[31:0]));
+    wait_idle();
+    expect_error_register(REG_CORRECTED, 8'h00);
+    commit_at(3, $urandom % slots, 0);
+    wait_idle();
+    wait_frames(20);
+    expect_error_register(REG_CORRECTED, 8'h00);
+    expect_error_register(REG_ERRORS, 8'h02);
+
+    // clean mapping 7 in both sets
+    load_mapping(7, SELECT_RANDOM);
+    commit_at(7, $urandom % slots);
+    read_error_register(REG_ERRORS, value, 0);
+    expect_error_register(REG_ERRORS, 8'h00);
+    expect_error_register(REG_CORRECTED, 8'h00);
+    load_mapping(7, SELECT_PERMUTATION);
+
+    syndrome_sweep(1);
+    syndrome_sweep(0);
+
+    // odd syndromes off the columns, miscorrected triples, check-bit triples and random patterns
+    for (int i = 0; i < 12; i++) begin
+      int set;
+      bit single;
+      if (i % 4 == 0 && i > 0) stop_errors();
+      set = model.standby_set();
+      flips = random_flips(i % 4);
+      single = hsiao_correctable(flip_syndrome(flips));
+      load_mapping(3, SELECT_RANDOM);
+      flip_code_word(8 * 3 + $urandom % slots, $urandom % 8, flips);
+      commit_at(3, $urandom % slots);
+      stop_errors();
+      read_error_register(REG_CORRECTED, value, 1);
+      if ((value != 0) != single)
+        bench_fail($sformatf("CORRECTED reads %02x after flips %010x, syndrome %02x", value, flips, flip_syndrome(flips)));
+      expect_error_register(REG_ERRORS, single ? 8'h00 : (set ? 8'h02 : 8'h01));
+    end
+  endtask
+
+  // Holds the answer of a read in the outbound FIFO and drops it with a reset 200 ns after the
+  // read's last byte is taken. The host then sends one packet, which is discarded.
+  task automatic lose_read(input logic [7:0] address, input int which);
+    int start, received;
+    wait_idle();
+    out_ready_mode = READY_LOW;
+    start = tx_taken;
+    received = answers_received;
+    send_reg_read(address);
+    wait_taken(start + 2);
+    #200.0;
+    if (!cfg_out_valid) bench_fail($sformatf("answer of the read of register %02x not waiting", address));
+    reset_extra_ns = 0.0;
+    apply_reset(which, 0);
+    wait_resets_high();
+    out_ready_mode = READY_HIGH;
+    send_reg_read(REG_STATUS);
+    wait_idle();
+    if (answers_received != received + 1 || last_answer[0] !== ANSWER_DISCARDED)
+      bench_fail($sformatf("read of register %02x answered across the reset", address));
+  endtask
+
+  // Mapping 4 of the standby set with single errors in the chosen words and, if asked, a double
+  // error in word 2, then committed.
+  task automatic start_errors(input bit with_double, input logic [7:0] words = 8'hff);
+    load_mapping(4, SELECT_RANDOM);
+    add_errors(4, words, SINGLE_DATA, 3);
+    if (with_double) add_errors(4, 8'b0000_0100, DOUBLE_DATA, 6);
+    commit_at(4, $urandom % slots);
+  endtask
+
+  task automatic test_eco2_lost_read();
+    logic [7:0] value;
+    traffic = TRAFFIC_FULL;
+    bring_up();
+
+    // ERRORS bit 1 set by mapping 2 of set B, then clean mapping 5 of set A
+    load_mapping(2, SELECT_RANDOM);
+    flip_code_word(8 * 2 + $urandom % slots, 0, 40'h03);
+    commit_at(2, $urandom % slots);
+    wait_frames(10);
+    load_mapping(5, SELECT_RANDOM);
+    commit_at(5, $urandom % slots);
+    lose_read(REG_ERRORS, 1);
+    expect_error_register(REG_ERRORS, 8'h02);
+    expect_error_register(REG_ERRORS, 8'h00);
+    expect_error_register(REG_CORRECTED, 8'h00);
+
+    // clean mapping 7 in both sets
+    load_mapping(7, SELECT_RANDOM);
+    commit_at(7, $urandom % slots);
+    load_mapping(7, SELECT_PERMUTATION);
+
+    // a count lost while corrected reads go on, then both flags and STATUS lost with none flowing
+    for (int i = 0; i < 4; i++) begin
+      int set;
+      if (i == 1 || i == 3) stop_errors();
+      set = model.standby_set();
+      start_errors(1);
+      wait_frames(1 + i * 3);
+      stop_errors();
+      read_error_register(REG_CORRECTED, value, 1);
+      start_errors(0, 8'(8'h01 << i) | 8'h22);
+      wait_frames(i);
+      repeat ($urandom % slots) @(posedge clk_core);
+      lose_read(REG_CORRECTED, 1);
+      stop_errors();
+      read_error_register(REG_CORRECTED, value, 1);
+      if (value == 0) bench_fail("count given back as zero");
+      expect_error_register(REG_CORRECTED, 8'h00);
+      read_reg(REG_STATUS, value);
+      lose_read(REG_ERRORS, 1);
+      expect_error_register(REG_ERRORS, set ? 8'h02 : 8'h01);
+      lose_read(REG_STATUS, 1);
+      read_reg(REG_STATUS, value);
+      if (value[1:0] !== 2'b01) bench_fail($sformatf("STATUS reads %02x after a lost read of STATUS", value));
+      expect_error_register(REG_ERRORS, 8'h00);
+      expect_error_register(REG_CORRECTED, 8'h00);
+    end
+
+    // reads of the other registers lost, with low bits set in every value
+    write_reg(REG_MODE_NEXT_LO, 8'b10_01_00_11);
+    write_reg(REG_MODE_NEXT_HI, 8'b01_00_10_11);
+    commit_at(7, $urandom % slots);
+    write_reg(REG_MODE_NEXT_LO, 8'b00_10_01_11);
+    write_reg(REG_MODE_NEXT_HI, 8'b10_01_00_11);
+    for (int r = REG_MODE_NEXT_LO; r <= REG_SLOTS; r++) lose_read(8'(r), 1);
+    expect_error_register(REG_ERRORS, 8'h00);
+    expect_error_register(REG_CORRECTED, 8'h00);
+    read_reg(REG_STATUS, value);
+    write_reg(REG_MODE_NEXT_LO, 8'h00);
+    write_reg(REG_MODE_NEXT_HI, 8'h00);
+    commit_at(7, $urandom % slots);
+
+    // a count at 255 lost while corrected reads go on during the reset
+    start_errors(0);
+    wait_frames(40);
+    lose_read(REG_CORRECTED, 1);
+    expect_error_register(REG_CORRECTED, 8'hff);
+    lose_read(REG_CORRECTED, 1);
+    stop_errors();
+    read_error_register(REG_CORRECTED, value, 0);
+    expect_error_register(REG_CORRECTED, 8'h00);
+    expect_error_register(REG_ERRORS, 8'h00);
+    read_reg(REG_STATUS, value);
+
+    // reads held behind a clearing read's answer, then a chain of them lost
+    start_errors(1);
+    out_ready_mode = READY_LOW;
+    send_reg_read(REG_CORRECTED);
+    send_reg_read(REG_CORRECTED);
+    send_reg_read(REG_ERRORS);
+    repeat (40) @(sc_sampled);
+    out_ready_mode = READY_HIGH;
+    wait_idle();
+    repeat (2) @(posedge clk_core);
+    out_ready_mode = READY_LOW;
+    send_reg_read(REG_STATUS);
+    send_reg_read(REG_CORRECTED);
+    send_reg_read(REG_ERRORS);
+    repeat (30) @(sc_sampled);
+    reset_extra_ns = 0.0;
+    apply_reset(1, 0);
+    send_reg_read(REG_STATUS);
+    recover();
+    stop_errors();
+    read_error_register(REG_CORRECTED, value, 0);
+    read_error_register(REG_ERRORS, value, 0);
+    expect_error_register(REG_CORRECTED, 8'h00);
+    expect_error_register(REG_ERRORS, 8'h00);
+
+    // rst_core_n alone and both resets drop the answer and clear both registers
+    for (int which = 0; which < 3; which += 2) begin
+      start_errors(1);
+      wait_frames(2);
+      stop_errors();
+      lose_read($urandom % 2 ? REG_CORRECTED : REG_ERRORS, which);
+      expect_error_register(REG_ERRORS, 8'h00);
+      expect_error_register(REG_CORRECTED, 8'h00);
+      commit_at(7, $urandom % slots);
+      expect_error_register(REG_ERRORS, 8'h00);
+      expect_error_register(REG_CORRECTED, 8'h00);
+    end
+  endtask
+
   // END OF RUN
 
   task automatic finish_run();
@@ -1543,6 +2137,9 @@
     $display("summary: smallest time from an old frame's first word to the commit answer %0.1f ns", model.answer_margin);
     $display("summary: commit positions (frame bits 1:0, slot) %08x, longest wait from a commit to its first frame %0.1f ns",
              model.commit_positions, model.take_wait_worst);
+    $display("summary: %0d corrected and %0d, %0d double-error reads sent (sets A, B), %0d reads of ERRORS and CORRECTED checked, %0d of them to one value, %0d at 255",
+             model.corrected_sent, model.double_sent[0], model.double_sent[1], model.error_reads,
+             model.error_reads_exact, model.count_reads_full);
     finish_latency();
     if (model.errors != 0 || bench_errors != 0)
       $display("BENCH FAIL: %0d model and %0d testbench errors", model.errors, bench_errors);
@@ -1573,14 +2170,19 @@
       "mappings":   test_mappings();
       "ecc":        test_ecc();
       "sweep":      test_sweep();
-      "commits":    test_commits();
+      // the packet and downlink checks run in these two as well, to keep the bench within twelve runs
+      "commits":    begin test_commits(); packet_checks(); end
       "packets":    test_packets();
       "reset_core": test_reset(0);
-      "reset_sc":   test_reset(1);
+      "reset_sc":   begin test_reset(1); downlink_rounds(); end
       "reset_mix":  test_reset_mix();
       "downlink":   test_downlink();
       "random":     test_random();
       "eco1_swap":  test_eco1_swap();
+      "eco2_errors": test_eco2_errors();
+      "eco2_limits": test_eco2_limits();
+      "eco2_uncorrectable": test_eco2_uncorrectable();
+      "eco2_lost_read": test_eco2_lost_read();
       default:      bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/foix_elx_tb_pkg.sv
+++ b/tb/foix_elx_tb_pkg.sv
@@ -22,6 +22,8 @@
   localparam logic [7:0] REG_MODE_LO      = 8'h03;
   localparam logic [7:0] REG_MODE_HI      = 8'h04;
   localparam logic [7:0] REG_SLOTS        = 8'h05;
+  localparam logic [7:0] REG_ERRORS       = 8'h06;
+  localparam logic [7:0] REG_CORRECTED    = 8'h07;
 
   localparam int CHECK_MACRO = 4;
 
@@ -52,6 +54,15 @@
     return result;
   endfunction
 
+  // Second revision: a nonzero syndrome that equals a data column or has one bit set is a
+  // corrected error, and any other is uncorrectable.
+  function automatic bit hsiao_correctable(input logic [7:0] syndrome);
+    if ($countones(syndrome) == 1) return 1;
+    for (int i = 0; i < 32; i++)
+      if (syndrome == HSIAO_COLUMN[i]) return 1;
+    return 0;
+  endfunction
+
   function automatic logic [7:0] header(input logic [3:0] opcode, input logic [3:0] argument);
     return {opcode, argument};
   endfunction
