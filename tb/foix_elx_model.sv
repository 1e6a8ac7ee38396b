import foix_elx_tb_pkg::*;

class foix_elx_model;

  // PORT VALUES OF THE EDGE BEING EVALUATED
  realtime      now;
  logic         rst_core_n, rst_sc_n;
  logic [127:0] ingress_data;
  logic [31:0]  ingress_valid;
  logic [31:0]  egress_data;
  logic         egress_valid, egress_sof;
  logic [1:0]   egress_frame;
  logic [79:0]  downlink_in_data, downlink_out_data;
  logic         downlink_in_valid, downlink_out_valid;
  logic [7:0]   cfg_in_data, cfg_out_data;
  logic         cfg_in_last, cfg_in_valid, cfg_in_ready;
  logic         cfg_out_last, cfg_out_valid, cfg_out_ready;

  localparam int      HISTORY     = 64;
  localparam int      MAX_CONFIGS = 1024;
  localparam int      QUEUE       = 256;
  localparam int      MAX_PACKET  = 32;
  localparam realtime NEVER       = 1.0e30;

  // Outcome of a commit whose answer was lost to a reset of the configuration path.
  localparam int CERTAIN = 0;   // taken, answer seen or resolved through STATUS
  localparam int MAYBE   = 1;   // answer dropped, not known whether the controller took it
  localparam int TAKEN   = 2;   // STATUS showed it pending, so it will complete

  // Packet kinds that leave state behind or resolve uncertainty when answered
  localparam int K_NONE        = 0;
  localparam int K_TABLE_WRITE = 1;
  localparam int K_RAW_WRITE   = 2;
  localparam int K_READ_BACK   = 3;
  localparam int K_COMMIT      = 4;
  localparam int K_MODE_WRITE  = 5;
  localparam int K_MODE_READ   = 6;
  localparam int K_STATUS_READ = 7;
  localparam int K_SLOTS_READ  = 8;

  int errors = 0;
  int slots  = 0;                            // taken from the SLOTS register

  // COVERAGE COUNTERS FOR THE RUN SUMMARY
  int         commits_seen        = 0;
  int         frames_checked      = 0;
  int         corrected_words     = 0;
  int         uncorrectable_words = 0;
  int         answers_checked     = 0;
  int         discards_seen       = 0;
  int         frames_single       = 0;     // frames that only one configuration explains
  int         frames_either       = 0;     // frames that the old and the new configuration both explain
  logic [7:0] commit_phases       = '0;    // slots of the frame in which a commit byte was taken
  realtime    answer_margin       = 1.0e9; // least time from an old frame's first word to a commit answer

  function void fail(input string what);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", now, what);
    $error("model mismatch");
  endfunction

  // TABLES
  logic [63:0] table_value     [2][5][64];
  logic [7:0]  table_known     [2][5][64];
  logic [63:0] table_alt       [2][5][64];
  logic [7:0]  table_alt_known [2][5][64];
  bit          table_unsure    [2][5][64];

  // REGISTERS
  logic [7:0] mode_next        [2];
  logic [7:0] mode_next_alt    [2];
  bit         mode_next_unsure [2];
  bit         reset_seen;

  // COMMITTED CONFIGURATIONS SINCE THE LAST CORE RESET
  // Entry 0 is the state after rst_core_n, with egress off.
  int          config_count;
  bit          config_set     [MAX_CONFIGS];
  logic [2:0]  config_mapping [MAX_CONFIGS];
  logic [15:0] config_modes   [MAX_CONFIGS];
  logic [7:0]  config_select  [MAX_CONFIGS][8][32];
  realtime     config_done    [MAX_CONFIGS];
  int          config_state   [MAX_CONFIGS];

  // EXPECTED ANSWERS
  int          exp_head, exp_tail;
  logic [7:0]  exp_data  [QUEUE][3][9];
  logic [7:0]  exp_care  [QUEUE][3][9];
  int          exp_len   [QUEUE][3];
  int          exp_alts  [QUEUE];
  int          exp_kind  [QUEUE];
  int          eff_set   [QUEUE];
  int          eff_macro [QUEUE];
  int          eff_addr  [QUEUE];
  int          eff_config[QUEUE];
  logic [63:0] eff_old_value [QUEUE];
  logic [7:0]  eff_old_known [QUEUE];
  logic [63:0] eff_old_check [QUEUE];
  logic [7:0]  eff_old_check_known [QUEUE];
  logic [63:0] eff_new_value [QUEUE];
  logic [7:0]  eff_new_mask  [QUEUE];
  logic [7:0]  eff_new_check [QUEUE][2];

  // PACKET BEING RECEIVED AND ANSWER BEING RETURNED
  logic [7:0] in_bytes [MAX_PACKET];
  int         in_count;
  bit         discard;
  logic [7:0] rx_bytes [16];
  int         rx_count;

  // CONFIGURATION PATH RESET TRACKING
  bit     core_down, sc_down;
  int     sc_samples_in_reset;
  int     edges_since_release;
  bit     ready_seen;
  bit     sc_armed;

  // CORE SAMPLES
  longint       sample_count;
  logic [127:0] ingress_data_hist   [HISTORY];
  logic [31:0]  ingress_valid_hist  [HISTORY];
  realtime      edge_time_hist      [HISTORY];
  bit           core_reset_hist     [HISTORY];
  logic [79:0]  downlink_data_hist  [HISTORY];
  bit           downlink_valid_hist [HISTORY];
  longint       release_sample;
  int           core_samples_in_reset;
  bit           core_armed;

  // EGRESS TRACKING
  bit           locked;
  longint       frame_origin;              // sample at which some word 0 was observed
  longint       frame_zero_start;          // sample of slot 0 of frame number 0
  longint       frame_number;
  int           cand_base;
  logic [15:0]  cand_mask;
  logic [31:0]  cand_word [16][8];
  bit           egress_seen;
  int           late_samples;
  realtime      word0_time;
  realtime      previous_launch;
  int           previous_highest;
  bit           frame_open;
  realtime      core_period;

  // DOWNLINK TRACKING
  logic [79:0]  downlink_last;
  bit           downlink_last_known;

  // STATE AT POWER-UP

  function new();
    for (int s = 0; s < 2; s++)
      for (int m = 0; m < 5; m++)
        for (int a = 0; a < 64; a++) begin
          table_value[s][m][a]     = '0;
          table_known[s][m][a]     = '0;
          table_alt[s][m][a]       = '0;
          table_alt_known[s][m][a] = '0;
          table_unsure[s][m][a]    = 0;
        end
    exp_head = 0;
    exp_tail = 0;
    in_count = 0;
    rx_count = 0;
    discard = 1;
    reset_seen = 1;
    core_down = 1;
    sc_down = 1;
    sc_samples_in_reset = 0;
    core_samples_in_reset = 0;
    sc_armed = 0;
    core_armed = 0;
    edges_since_release = 0;
    ready_seen = 0;
    sample_count = 0;
    release_sample = -1;
    for (int h = 0; h < HISTORY; h++) begin
      ingress_data_hist[h] = '0;
      ingress_valid_hist[h] = '0;
      edge_time_hist[h] = 0.0;
      core_reset_hist[h] = 1;
      downlink_data_hist[h] = '0;
      downlink_valid_hist[h] = 0;
    end
    clear_core_state();
    for (int i = 0; i < 2; i++) begin
      mode_next[i] = '0;
      mode_next_unsure[i] = 0;
      mode_next_alt[i] = '0;
    end
  endfunction

  function void clear_core_state();
    config_count = 1;
    config_set[0] = 0;
    config_mapping[0] = 0;
    config_modes[0] = '0;
    config_done[0] = 0.0;
    config_state[0] = CERTAIN;
    locked = 0;
    frame_open = 0;
    cand_base = 0;
    cand_mask = 16'h0001;
    egress_seen = 0;
    late_samples = 0;
    downlink_last_known = 0;
    downlink_last = '0;
  endfunction

  // QUERIES FOR THE TESTBENCH

  function int last_config();
    return config_count - 1;
  endfunction

  function bit standby_set();
    return !config_set[config_count-1];
  endfunction

  function bit settled();
    return config_state[config_count-1] == CERTAIN;
  endfunction

  function bit egress_running();
    return config_count > 1;
  endfunction

  function int outstanding();
    return exp_tail - exp_head + (in_count != 0 ? 1 : 0);
  endfunction

  function bit word_sure(input int set, input int macro, input int address);
    return table_known[set][macro][address] == 8'hff && !table_unsure[set][macro][address];
  endfunction

  function bit mapping_ready(input int set, input int mapping);
    for (int w = 0; w < slots; w++)
      for (int m = 0; m < 5; m++)
        if (!word_sure(set, m, mapping * 8 + w)) return 0;
    return 1;
  endfunction

  function logic [63:0] stored_word(input int set, input int macro, input int address);
    return table_value[set][macro][address];
  endfunction

  // Next word at or after a position (macro * 64 + address) that a lost packet may have written.
  function int next_unsure(input int set, input int from);
    for (int i = from; i < 5 * 64; i++)
      if (table_unsure[set][i / 64][i % 64]) return i;
    return -1;
  endfunction

  // TABLE UPDATES

  function void write_bytes(input int set, input int macro, input int address,
                            input logic [63:0] data, input logic [7:0] mask);
    for (int k = 0; k < 8; k++)
      if (mask[k]) begin
        table_value[set][macro][address][8*k +: 8] = data[8*k +: 8];
        table_known[set][macro][address][k] = 1;
        table_alt[set][macro][address][8*k +: 8] = data[8*k +: 8];
        table_alt_known[set][macro][address][k] = 1;
      end
    if (table_value[set][macro][address] == table_alt[set][macro][address] &&
        table_known[set][macro][address] == table_alt_known[set][macro][address])
      table_unsure[set][macro][address] = 0;
  endfunction

  function void make_unsure(input int set, input int macro, input int address,
                            input logic [63:0] alt, input logic [7:0] alt_known);
    if (alt == table_value[set][macro][address] && alt_known == table_known[set][macro][address]) return;
    if (table_unsure[set][macro][address]) begin
      fail($sformatf("testbench let a second reset fall on unsettled word %0d of macro %0d of set %0d",
                     address, macro, set));
      return;
    end
    table_alt[set][macro][address] = alt;
    table_alt_known[set][macro][address] = alt_known;
    table_unsure[set][macro][address] = 1;
  endfunction

  function logic [63:0] replace_bytes(input logic [63:0] word, input logic [63:0] data,
                                      input logic [7:0] mask);
    for (int k = 0; k < 8; k++)
      if (mask[k]) word[8*k +: 8] = data[8*k +: 8];
    return word;
  endfunction

  // COMMIT SNAPSHOT

  // Decodes the selects of a mapping as the egress path will see them.
  function bit snapshot(input int c, input int set, input int mapping);
    bit exact;
    exact = 1;
    for (int w = 0; w < 8; w++)
      for (int b = 0; b < 32; b++)
        config_select[c][w][b] = '0;
    for (int w = 0; w < slots; w++) begin
      int address;
      address = mapping * 8 + w;
      for (int g = 0; g < 8; g++) begin
        logic [31:0] data, corrected;
        logic [7:0]  check, syndrome;
        data  = table_value[set][g/2][address][32*(g%2) +: 32];
        check = table_value[set][CHECK_MACRO][address][8*g +: 8];
        if (table_known[set][g/2][address][4*(g%2) +: 4] != 4'hf ||
            !table_known[set][CHECK_MACRO][address][g] ||
            table_unsure[set][g/2][address] || table_unsure[set][CHECK_MACRO][address])
          exact = 0;
        corrected = hsiao_correct(data, check);
        syndrome = check ^ hsiao_check(data);
        if (corrected != data) corrected_words++;
        else if (syndrome != 0 && $countones(syndrome) != 1) uncorrectable_words++;
        for (int k = 0; k < 4; k++)
          config_select[c][w][4*g + k] = corrected[8*k +: 8];
      end
    end
    return exact;
  endfunction

  // EXPECTED ANSWER BUILDING

  int cur;

  function void expect_begin(input int kind);
    if (exp_tail - exp_head >= QUEUE) begin
      fail("model answer queue overflow");
      exp_head++;
    end
    cur = exp_tail % QUEUE;
    exp_tail++;
    exp_alts[cur] = 0;
    exp_kind[cur] = kind;
  endfunction

  function int expect_alt();
    int a;
    a = exp_alts[cur];
    exp_alts[cur]++;
    exp_len[cur][a] = 0;
    return a;
  endfunction

  function void expect_byte(input int a, input logic [7:0] data, input logic [7:0] care);
    exp_data[cur][a][exp_len[cur][a]] = data & care;
    exp_care[cur][a][exp_len[cur][a]] = care;
    exp_len[cur][a]++;
  endfunction

  function void expect_code(input logic [3:0] opcode, input logic [3:0] code);
    int a;
    expect_begin(K_NONE);
    a = expect_alt();
    expect_byte(a, {opcode, code}, 8'hff);
  endfunction

  function logic [7:0] expand_known(input logic [7:0] known, input int k);
    return known[k] ? 8'hff : 8'h00;
  endfunction

  function logic [7:0] status_byte(input int c, input bit pending);
    return {c >= 1 ? 1'b1 : 1'b0, pending, config_mapping[c], config_set[c], 1'b0, reset_seen};
  endfunction

  // egress running is not tied to a cycle, so it is free until the first valid word
  function logic [7:0] status_care(input int c);
    return (c >= 1 && !egress_seen) ? 8'h7f : 8'hff;
  endfunction

  // PACKET JUDGEMENT

  function void judge();
    logic [3:0] opcode, argument;
    int n, set, a, last;
    opcode = in_bytes[0][7:4];
    argument = in_bytes[0][3:0];
    n = in_count;
    last = config_count - 1;
    set = !config_set[last];

    if (discard) begin
      discard = 0;
      discards_seen++;
      expect_begin(K_NONE);
      a = expect_alt();
      expect_byte(a, ANSWER_DISCARDED, 8'hff);
      return;
    end

    case (opcode)
      OP_TABLE_WRITE: begin
        if (n != 10) expect_code(opcode, CODE_LENGTH);
        else if (argument > 3 || in_bytes[1] > 63) expect_code(opcode, CODE_ADDRESS);
        else begin
          logic [63:0] data, check;
          int address, macro;
          if (config_state[last] == MAYBE) fail("testbench wrote a table before an unresolved commit was settled");
          macro = argument;
          address = in_bytes[1];
          for (int k = 0; k < 8; k++) data[8*k +: 8] = in_bytes[2+k];
          check = '0;
          check[16*macro +: 8]     = hsiao_check(data[31:0]);
          check[16*macro + 8 +: 8] = hsiao_check(data[63:32]);
          expect_begin(K_TABLE_WRITE);
          eff_set[cur] = set;
          eff_macro[cur] = macro;
          eff_addr[cur] = address;
          eff_old_value[cur] = table_value[set][macro][address];
          eff_old_known[cur] = table_known[set][macro][address];
          eff_old_check[cur] = table_value[set][CHECK_MACRO][address];
          eff_old_check_known[cur] = table_known[set][CHECK_MACRO][address];
          eff_new_value[cur] = data;
          eff_new_mask[cur] = 8'hff;
          eff_new_check[cur][0] = check[16*macro +: 8];
          eff_new_check[cur][1] = check[16*macro + 8 +: 8];
          write_bytes(set, macro, address, data, 8'hff);
          write_bytes(set, CHECK_MACRO, address, check, 8'b11 << (2*macro));
          a = expect_alt();
          expect_byte(a, {opcode, CODE_DONE}, 8'hff);
        end
      end

      OP_RAW_WRITE: begin
        if (n != 11) expect_code(opcode, CODE_LENGTH);
        else if (argument > 4 || in_bytes[1] > 63) expect_code(opcode, CODE_ADDRESS);
        else begin
          logic [63:0] data;
          int address, macro;
          if (config_state[last] == MAYBE) fail("testbench wrote a table before an unresolved commit was settled");
          macro = argument;
          address = in_bytes[1];
          for (int k = 0; k < 8; k++) data[8*k +: 8] = in_bytes[3+k];
          expect_begin(K_RAW_WRITE);
          eff_set[cur] = set;
          eff_macro[cur] = macro;
          eff_addr[cur] = address;
          eff_old_value[cur] = table_value[set][macro][address];
          eff_old_known[cur] = table_known[set][macro][address];
          eff_new_value[cur] = data;
          eff_new_mask[cur] = in_bytes[2];
          write_bytes(set, macro, address, data, in_bytes[2]);
          a = expect_alt();
          expect_byte(a, {opcode, CODE_DONE}, 8'hff);
        end
      end

      OP_READ_BACK: begin
        if (n != 2) expect_code(opcode, CODE_LENGTH);
        else if (argument > 4 || in_bytes[1] > 63) expect_code(opcode, CODE_ADDRESS);
        else begin
          int address, macro;
          if (config_state[last] == MAYBE) fail("testbench read a table before an unresolved commit was settled");
          macro = argument;
          address = in_bytes[1];
          expect_begin(K_READ_BACK);
          eff_set[cur] = set;
          eff_macro[cur] = macro;
          eff_addr[cur] = address;
          a = expect_alt();
          expect_byte(a, {opcode, CODE_DONE}, 8'hff);
          for (int k = 0; k < 8; k++)
            expect_byte(a, table_value[set][macro][address][8*k +: 8],
                        expand_known(table_known[set][macro][address], k));
          if (table_unsure[set][macro][address]) begin
            a = expect_alt();
            expect_byte(a, {opcode, CODE_DONE}, 8'hff);
            for (int k = 0; k < 8; k++)
              expect_byte(a, table_alt[set][macro][address][8*k +: 8],
                          expand_known(table_alt_known[set][macro][address], k));
          end
        end
      end

      OP_COMMIT: begin
        if (n != 1) expect_code(opcode, CODE_LENGTH);
        else if (argument > 7) expect_code(opcode, CODE_ADDRESS);
        else begin
          int c;
          if (config_state[last] == MAYBE) fail("testbench committed before an unresolved commit was settled");
          if (config_count >= MAX_CONFIGS) begin
            fail("model commit list full");
            return;
          end
          c = config_count;
          config_count++;
          config_set[c] = set;
          config_mapping[c] = argument[2:0];
          config_modes[c] = {mode_next[1], mode_next[0]};
          config_done[c] = NEVER;
          config_state[c] = CERTAIN;
          if (!snapshot(c, set, argument))
            fail($sformatf("testbench committed mapping %0d of set %0d before writing it in full", argument, set));
          if (mode_next_unsure[0] || mode_next_unsure[1])
            fail("testbench committed with unsettled standby modes");
          commits_seen++;
          if (locked && core_period > 0.0)
            commit_phases[int'($floor((now - word0_time) / core_period)) % slots] = 1'b1;
          expect_begin(K_COMMIT);
          eff_config[cur] = c;
          a = expect_alt();
          expect_byte(a, {opcode, CODE_DONE}, 8'hff);
        end
      end

      OP_REG_WRITE: begin
        if (n != 3) expect_code(opcode, CODE_LENGTH);
        else if (in_bytes[1] != REG_MODE_NEXT_LO && in_bytes[1] != REG_MODE_NEXT_HI)
          expect_code(opcode, CODE_ADDRESS);
        else begin
          int r;
          r = in_bytes[1] - 1;
          expect_begin(K_MODE_WRITE);
          eff_addr[cur] = r;
          eff_old_value[cur] = {56'b0, mode_next[r]};
          eff_new_value[cur] = {56'b0, in_bytes[2]};
          mode_next[r] = in_bytes[2];
          mode_next_unsure[r] = 0;
          a = expect_alt();
          expect_byte(a, {opcode, CODE_DONE}, 8'hff);
        end
      end

      OP_REG_READ: begin
        if (n != 2) expect_code(opcode, CODE_LENGTH);
        else if (in_bytes[1] > REG_SLOTS) expect_code(opcode, CODE_ADDRESS);
        else begin
          case (in_bytes[1])
            REG_STATUS: begin
              expect_begin(K_STATUS_READ);
              eff_config[cur] = last;
              a = expect_alt();
              expect_byte(a, {opcode, CODE_DONE}, 8'hff);
              expect_byte(a, status_byte(last, 0), status_care(last));
              if (config_state[last] != CERTAIN) begin
                a = expect_alt();
                expect_byte(a, {opcode, CODE_DONE}, 8'hff);
                expect_byte(a, status_byte(last - 1, 1), status_care(last - 1));
              end
              if (config_state[last] == MAYBE) begin
                a = expect_alt();
                expect_byte(a, {opcode, CODE_DONE}, 8'hff);
                expect_byte(a, status_byte(last - 1, 0), status_care(last - 1));
              end
              reset_seen = 0;
            end
            REG_MODE_NEXT_LO, REG_MODE_NEXT_HI: begin
              int r;
              r = in_bytes[1] - 1;
              expect_begin(K_MODE_READ);
              eff_addr[cur] = r;
              a = expect_alt();
              expect_byte(a, {opcode, CODE_DONE}, 8'hff);
              expect_byte(a, mode_next[r], 8'hff);
              if (mode_next_unsure[r]) begin
                a = expect_alt();
                expect_byte(a, {opcode, CODE_DONE}, 8'hff);
                expect_byte(a, mode_next_alt[r], 8'hff);
              end
            end
            REG_MODE_LO, REG_MODE_HI: begin
              int r;
              r = in_bytes[1] - 3;
              expect_begin(K_NONE);
              a = expect_alt();
              expect_byte(a, {opcode, CODE_DONE}, 8'hff);
              expect_byte(a, config_modes[last][8*r +: 8], 8'hff);
              if (config_state[last] != CERTAIN) begin
                a = expect_alt();
                expect_byte(a, {opcode, CODE_DONE}, 8'hff);
                expect_byte(a, config_modes[last-1][8*r +: 8], 8'hff);
              end
            end
            default: begin
              expect_begin(K_SLOTS_READ);
              a = expect_alt();
              expect_byte(a, {opcode, CODE_DONE}, 8'hff);
              expect_byte(a, slots[7:0], slots == 0 ? 8'h00 : 8'hff);
            end
          endcase
        end
      end

      default: expect_code(opcode, CODE_OPCODE);
    endcase
  endfunction

  // ANSWER CHECK

  function string answer_text(input int length);
    string text;
    text = "";
    for (int i = 0; i < length; i++) text = {text, $sformatf(" %02x", rx_bytes[i])};
    return text;
  endfunction

  function string expected_text(input int e);
    string text;
    text = "";
    for (int a = 0; a < exp_alts[e]; a++) begin
      text = {text, a == 0 ? "" : " or"};
      for (int i = 0; i < exp_len[e][a]; i++)
        text = {text, exp_care[e][a][i] == 8'hff ? $sformatf(" %02x", exp_data[e][a][i]) : " ??"};
    end
    return text;
  endfunction

  function int highest_candidate();
    for (int k = 15; k >= 0; k--)
      if (cand_mask[k]) return cand_base + k;
    return -1;
  endfunction

  function void remove_last_config();
    int c;
    c = config_count - 1;
    config_count--;
    if (c >= cand_base && c < cand_base + 16) begin
      cand_mask[c - cand_base] = 0;
      if (cand_mask == 0)
        fail("egress was mapped by a commit that STATUS later showed as not taken");
    end
  endfunction

  function void answer_complete(input realtime now);
    int e, matched;
    e = exp_head % QUEUE;
    matched = -1;
    for (int a = 0; a < exp_alts[e] && matched < 0; a++) begin
      bit same;
      same = (exp_len[e][a] == rx_count);
      for (int i = 0; i < rx_count && same; i++)
        if ((rx_bytes[i] & exp_care[e][a][i]) != exp_data[e][a][i]) same = 0;
      if (same) matched = a;
    end
    answers_checked++;
    if (matched < 0) begin
      fail($sformatf("answer%s, expected%s", answer_text(rx_count), expected_text(e)));
    end else begin
      case (exp_kind[e])
        K_COMMIT: begin
          config_done[eff_config[e]] = now;
          if (locked && highest_candidate() < eff_config[e]) begin
            if (now - (word0_time - core_period) < answer_margin) answer_margin = now - (word0_time - core_period);
          end else if (locked && previous_highest < eff_config[e]) begin
            if (now - previous_launch < answer_margin) answer_margin = now - previous_launch;
          end
        end
        K_READ_BACK:
          if (table_unsure[eff_set[e]][eff_macro[e]][eff_addr[e]]) begin
            if (matched == 1) begin
              table_value[eff_set[e]][eff_macro[e]][eff_addr[e]] = table_alt[eff_set[e]][eff_macro[e]][eff_addr[e]];
              table_known[eff_set[e]][eff_macro[e]][eff_addr[e]] = table_alt_known[eff_set[e]][eff_macro[e]][eff_addr[e]];
            end
            table_unsure[eff_set[e]][eff_macro[e]][eff_addr[e]] = 0;
          end
        K_MODE_READ:
          if (mode_next_unsure[eff_addr[e]]) begin
            if (matched == 1) mode_next[eff_addr[e]] = mode_next_alt[eff_addr[e]];
            mode_next_unsure[eff_addr[e]] = 0;
          end
        K_STATUS_READ:
          if (eff_config[e] == config_count - 1 && config_state[eff_config[e]] != CERTAIN) begin
            if (matched == 0) begin
              config_state[eff_config[e]] = CERTAIN;
              config_done[eff_config[e]] = now;
            end else if (matched == 1) begin
              config_state[eff_config[e]] = TAKEN;
            end else begin
              remove_last_config();
            end
          end
        K_SLOTS_READ:
          if (slots == 0) begin
            if (rx_bytes[1] < 1 || rx_bytes[1] > 8) fail($sformatf("SLOTS reads %0d", rx_bytes[1]));
            else slots = rx_bytes[1];
          end
        default: ;
      endcase
    end
    exp_head++;
    rx_count = 0;
  endfunction

  // CONFIGURATION PATH RESET

  // Packets whose answer was lost may or may not have acted, so their effects become alternatives.
  function void config_path_reset(input bit core);
    for (int i = exp_head; i < exp_tail; i++) begin
      int e;
      e = i % QUEUE;
      case (exp_kind[e])
        K_TABLE_WRITE, K_RAW_WRITE: begin
          int s, m, address;
          s = eff_set[e];
          m = eff_macro[e];
          address = eff_addr[e];
          make_unsure(s, m, address, eff_old_value[e], eff_old_known[e]);
          if (exp_kind[e] == K_TABLE_WRITE)
            make_unsure(s, CHECK_MACRO, address, eff_old_check[e], eff_old_check_known[e]);
          // The controller falls back to set A at once, so a write issued after that lands in B.
          if (core && s == 0) begin
            logic [7:0] mask;
            mask = eff_new_mask[e];
            make_unsure(1, m, address, replace_bytes(table_value[1][m][address], eff_new_value[e], mask),
                        table_known[1][m][address] | mask);
            if (exp_kind[e] == K_TABLE_WRITE) begin
              logic [63:0] check;
              check = '0;
              check[16*m +: 8] = eff_new_check[e][0];
              check[16*m + 8 +: 8] = eff_new_check[e][1];
              make_unsure(1, CHECK_MACRO, address,
                          replace_bytes(table_value[1][CHECK_MACRO][address], check, 8'b11 << (2*m)),
                          table_known[1][CHECK_MACRO][address] | (8'b11 << (2*m)));
            end
          end
        end
        K_MODE_WRITE: begin
          int r;
          r = eff_addr[e];
          mode_next_unsure[r] = 1;
          mode_next_alt[r] = core ? eff_new_value[e][7:0] : eff_old_value[e][7:0];
          if (core) mode_next[r] = '0;
        end
        K_COMMIT:
          if (!core && config_state[eff_config[e]] == CERTAIN && config_done[eff_config[e]] == NEVER)
            config_state[eff_config[e]] = MAYBE;
        default: ;
      endcase
    end
    exp_head = exp_tail;
    in_count = 0;
    rx_count = 0;
    discard = 1;
    reset_seen = 1;
  endfunction

  function void core_reset();
    for (int r = 0; r < 2; r++)
      if (!mode_next_unsure[r]) mode_next[r] = '0;
      else if (mode_next_alt[r] == 0) mode_next_unsure[r] = 0;
    clear_core_state();
  endfunction

  function void reset_fell(input logic core_n, input logic sc_n);
    bit core_event;
    rst_core_n = core_n;
    rst_sc_n = sc_n;
    core_event = !rst_core_n && !core_down;
    if ((!rst_core_n && !core_down) || (!rst_sc_n && !sc_down))
      config_path_reset(!rst_core_n);
    if (core_event) core_reset();
    core_down = !rst_core_n;
    sc_down = !rst_sc_n;
  endfunction

  function void reset_rose(input logic core_n, input logic sc_n);
    if (core_n) core_down = 0;
    if (sc_n) sc_down = 0;
  endfunction

  // CONFIGURATION STREAM, SAMPLED ON CLK_SC

  function void sc_edge();
    bit in_reset;
    in_reset = !rst_sc_n || !rst_core_n;
    if (in_reset) begin
      sc_samples_in_reset++;
      if (sc_samples_in_reset >= 3) sc_armed = 1;
      edges_since_release = 0;
      ready_seen = 0;
      if (sc_armed) begin
        if (cfg_in_ready) fail("cfg_in_ready high while the configuration path is in reset");
        if (cfg_out_valid) fail("cfg_out_valid high while the configuration path is in reset");
        if (cfg_out_data != 0 || cfg_out_last) fail("cfg_out_data or cfg_out_last not zero in reset");
      end
    end else if (sc_armed) begin
      sc_samples_in_reset = 0;
      edges_since_release++;
      if (cfg_in_ready) ready_seen = 1;
      if (!ready_seen && edges_since_release == 5)
        fail("cfg_in_ready did not rise within 4 clk_sc cycles of both resets being high");
      if (!cfg_out_valid && (cfg_out_data != 0 || cfg_out_last))
        fail($sformatf("cfg_out_data %02x last %0d while cfg_out_valid is low", cfg_out_data, cfg_out_last));

      if (cfg_in_valid && cfg_in_ready) begin
        if (in_count < MAX_PACKET) in_bytes[in_count] = cfg_in_data;
        if (in_count < MAX_PACKET) in_count++;
        if (cfg_in_last) begin
          judge();
          in_count = 0;
        end
      end

      if (cfg_out_valid && cfg_out_ready) begin
        if (exp_head == exp_tail) begin
          fail($sformatf("answer byte %02x with no packet waiting for an answer", cfg_out_data));
        end else begin
          if (rx_count < 16) rx_bytes[rx_count] = cfg_out_data;
          rx_count++;
          if (cfg_out_last) answer_complete(now);
          else if (rx_count > 9) begin
            fail($sformatf("answer longer than 9 bytes:%s", answer_text(9)));
            rx_count = 0;
            exp_head++;
          end
        end
      end
    end
  endfunction

  // CORE SIDE, SAMPLED ON CLK_CORE

  function int hist(input longint sample);
    return int'(sample % HISTORY);
  endfunction

  function logic [255:0] frame_bits(input longint first, input logic [15:0] modes);
    logic [255:0] bits;
    bits = '0;
    for (int s = 0; s < slots; s++) begin
      logic [127:0] d;
      logic [31:0]  v;
      d = ingress_data_hist[hist(first + s)];
      v = ingress_valid_hist[hist(first + s)];
      for (int g = 0; g < 8; g++) begin
        logic [3:0] lanes;
        case (modes[2*g +: 2])
          2'd0: lanes = d[16*g +: 4] & {4{v[4*g]}};
          2'd1: lanes = {d[16*g+4 +: 2] & {2{v[4*g+1]}}, d[16*g +: 2] & {2{v[4*g]}}};
          2'd2: lanes = {d[16*g+12] & v[4*g+3], d[16*g+8] & v[4*g+2], d[16*g+4] & v[4*g+1], d[16*g] & v[4*g]};
          default: lanes = '0;
        endcase
        bits[4*slots*g + 4*s +: 4] = lanes;
      end
    end
    return bits;
  endfunction

  // Builds the candidate configurations of a frame whose word 0 is observed now.
  function void start_frame();
    longint last_slot, first_slot;
    realtime launch;
    int lo, hi, base;
    logic [16:0] wide;
    logic [15:0] mask;
    if (frame_open) begin
      if ($countones(cand_mask) == 1) frames_single++;
      else frames_either++;
      previous_highest = highest_candidate();
      previous_launch = word0_time - core_period;
    end
    frame_open = 1;
    word0_time = now;
    last_slot = sample_count - 3;
    first_slot = last_slot - slots + 1;
    launch = edge_time_hist[hist(sample_count - 1)];
    frame_number = (first_slot - frame_zero_start) / slots;
    frames_checked++;

    lo = 0;
    for (int c = 1; c < config_count; c++)
      if (config_state[c] == CERTAIN && config_done[c] < launch) lo = c;
    hi = config_count - 1;

    // each frame keeps its configuration or takes the next one
    wide = {1'b0, cand_mask} | ({1'b0, cand_mask} << 1);
    base = -1;
    mask = '0;
    for (int k = 0; k < 17; k++)
      if (wide[k] && cand_base + k >= lo && cand_base + k <= hi) begin
        if (base < 0) base = cand_base + k;
        if (cand_base + k - base < 16) mask[cand_base + k - base] = 1;
      end
    if (base < 0) begin
      fail($sformatf("frame %0d: no configuration allowed (previous %0d+%04x, commit window %0d to %0d)",
                     frame_number, cand_base, cand_mask, lo, hi));
      base = hi;
      mask = 16'h0001;
    end
    cand_base = base;
    cand_mask = mask;

    for (int k = 0; k < 16; k++)
      if (cand_mask[k]) begin
        int c;
        logic [255:0] bits;
        c = cand_base + k;
        bits = frame_bits(first_slot, config_modes[c]);
        for (int w = 0; w < slots; w++)
          for (int b = 0; b < 32; b++) begin
            logic [7:0] sel;
            sel = config_select[c][w][b];
            cand_word[k][w][b] = (int'(sel) < 32 * slots) ? bits[sel] : 1'b0;
          end
      end
  endfunction

  function void check_egress();
    int w;
    logic [15:0] previous_mask;
    realtime launch;

    if (egress_valid) egress_seen = 1;

    if (!locked) begin
      if (!egress_valid) begin
        if (egress_data != 0 || egress_sof || egress_frame != 0)
          fail($sformatf("egress data %08x sof %0d frame %0d while egress_valid is low before the first commit",
                         egress_data, egress_sof, egress_frame));
        launch = edge_time_hist[hist(sample_count - 1)];
        if (config_count > 1 && config_state[1] == CERTAIN && config_done[1] < launch) begin
          late_samples++;
          if (late_samples == slots + 1)
            fail("egress_valid still low a whole frame after the first commit was answered");
        end
        return;
      end
      if (slots == 0) begin
        fail("egress_valid high before any commit");
        locked = 1;
        slots = 8;
      end
      if (!egress_sof) fail("first valid egress word without egress_sof");
      locked = 1;
      frame_origin = sample_count;
      begin
        longint first_slot;
        first_slot = sample_count - 3 - slots + 1;
        if (first_slot < release_sample + 1)
          fail("first egress frame started filling before the core reset was released");
        frame_zero_start = release_sample + 1 + ((first_slot - release_sample - 1) % slots);
      end
    end

    w = int'((sample_count - frame_origin) % slots);
    if (w == 0) start_frame();

    previous_mask = cand_mask;
    for (int k = 0; k < 16; k++)
      if (cand_mask[k]) begin
        int c;
        bit ok;
        c = cand_base + k;
        if (c == 0)
          ok = !egress_valid && egress_data == 0 && !egress_sof && egress_frame == 0;
        else
          ok = egress_valid && egress_sof == (w == 0) && egress_frame == frame_number[1:0] &&
               egress_data == cand_word[k][w];
        if (!ok) cand_mask[k] = 0;
      end
    if (cand_mask == 0) begin
      string text;
      text = "";
      for (int k = 0; k < 16; k++)
        if (previous_mask[k]) begin
          int c;
          c = cand_base + k;
          if (c == 0) text = {text, " | off: valid 0 data 0"};
          else text = {text, $sformatf(" | set %0d mapping %0d: valid 1 sof %0d frame %0d data %08x",
                                       config_set[c], config_mapping[c], w == 0, frame_number[1:0], cand_word[k][w])};
        end
      fail($sformatf("egress word %0d of frame %0d: valid %0d sof %0d frame %0d data %08x, expected%s",
                     w, frame_number, egress_valid, egress_sof, egress_frame, egress_data, text));
      cand_mask = previous_mask;
    end
  endfunction

  function void check_downlink();
    longint k;
    bit reset_between, uncertain, expected;
    k = sample_count - 3;
    if (k < 1) return;
    reset_between = 0;
    for (longint i = k; i <= sample_count; i++)
      if (core_reset_hist[hist(i)]) reset_between = 1;
    uncertain = !reset_between && k <= release_sample + 3;
    expected = reset_between ? 1'b0 : downlink_valid_hist[hist(k)];
    if (downlink_out_valid != expected && !(uncertain && !downlink_out_valid)) begin
      fail($sformatf("downlink_out_valid %0d, expected %0d (input sampled %0d cycles ago)",
                     downlink_out_valid, expected, 3));
      return;
    end
    if (downlink_out_valid) begin
      if (downlink_out_data != downlink_data_hist[hist(k)])
        fail($sformatf("downlink_out_data %020x, expected %020x", downlink_out_data, downlink_data_hist[hist(k)]));
      downlink_last = downlink_data_hist[hist(k)];
      downlink_last_known = 1;
    end else if (downlink_last_known && downlink_out_data != downlink_last) begin
      fail($sformatf("downlink_out_data %020x while valid is low, expected the last frame %020x",
                     downlink_out_data, downlink_last));
    end
  endfunction

  function void core_edge();
    int h;
    sample_count++;
    h = hist(sample_count);
    ingress_data_hist[h] = ingress_data;
    ingress_valid_hist[h] = ingress_valid;
    core_period = now - edge_time_hist[hist(sample_count - 1)];
    edge_time_hist[h] = now;
    core_reset_hist[h] = !rst_core_n;
    downlink_data_hist[h] = downlink_in_data;
    downlink_valid_hist[h] = downlink_in_valid;
    if (!rst_core_n) begin
      core_samples_in_reset++;
      if (core_samples_in_reset >= 3) core_armed = 1;
      release_sample = -1;
      if (core_armed) begin
        if (egress_valid || egress_sof || egress_data != 0 || egress_frame != 0)
          fail("egress outputs not zero during rst_core_n");
        if (downlink_out_valid) fail("downlink_out_valid high during rst_core_n");
      end
    end else if (core_armed) begin
      core_samples_in_reset = 0;
      if (release_sample < 0) release_sample = sample_count;
      check_egress();
      check_downlink();
    end
  endfunction

endclass
