module foix_elx_tb;
  import foix_elx_tb_pkg::*;

  // PORTS
  logic         clk_core           = 1'b0;
  logic         rst_core_n         = 1'b1;
  logic         clk_sc             = 1'b0;
  logic         rst_sc_n           = 1'b1;
  logic [127:0] ingress_data       = '0;
  logic [31:0]  ingress_valid      = '0;
  logic [31:0]  egress_data;
  logic         egress_valid;
  logic         egress_sof;
  logic [1:0]   egress_frame;
  logic [79:0]  downlink_in_data   = '0;
  logic         downlink_in_valid  = 1'b0;
  logic [79:0]  downlink_out_data;
  logic         downlink_out_valid;
  logic [7:0]   cfg_in_data        = '0;
  logic         cfg_in_last        = 1'b0;
  logic         cfg_in_valid       = 1'b0;
  logic         cfg_in_ready;
  logic [7:0]   cfg_out_data;
  logic         cfg_out_last;
  logic         cfg_out_valid;
  logic         cfg_out_ready      = 1'b1;
  logic         scan_en            = 1'b0;
  logic         test_mode          = 1'b0;
  logic [7:0]   scan_in            = '0;
  logic [7:0]   scan_out;

  foix_elx dut (.*);

  foix_elx_model     model = new();
  foix_elx_stimulus  stimulus = new();

  // RUN SETTINGS
  string   test_name   = "random";
  int      seed        = 1;
  real     period_ns   = 7.142;
  real     sc_offset_ns = 0.0;
  realtime limit_ns    = 2.0e6;
  int      bench_errors = 0;
  int      slots        = 8;
  bit      verbose      = 0;

  localparam real SC_PERIOD_NS = 25.0;
  localparam real RESET_MIN_NS = 200.0;

  function automatic void bench_fail(input string what);
    bench_errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, what);
    $error("testbench check");
  endfunction

  // CLOCKS
  // clk_sc moves by 0.1 ns per cycle against its nominal 25 ns and back again, so
  // its phase against clk_core sweeps a full core period every 72 cycles.
  realtime sc_last_edge = 0.0;

  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  endtask

  task automatic run_sc_clock();
    int  count;
    real step;
    count = 0;
    step = ($urandom % 2) ? 0.1 : -0.1;
    #(sc_offset_ns);
    forever begin
      #((SC_PERIOD_NS + step) / 2.0) clk_sc = 1'b1;
      sc_last_edge = $realtime;
      #((SC_PERIOD_NS + step) / 2.0) clk_sc = 1'b0;
      count++;
      if (count % 72 == 0) step = -step;
    end
  endtask

  // Asynchronous changes are kept 0.2 ns away from any clock edge.
  task automatic nudge();
    real half, phase, since;
    half = period_ns / 2.0;
    phase = $realtime - half - period_ns * $floor(($realtime - half) / period_ns);
    since = $realtime - sc_last_edge;
    while (phase < 0.2 || phase > period_ns - 0.2 || since < 0.2 ||
           (since > SC_PERIOD_NS - 0.4 && since < SC_PERIOD_NS + 0.4)) begin
      #0.25;
      phase = $realtime - half - period_ns * $floor(($realtime - half) / period_ns);
      since = $realtime - sc_last_edge;
    end
  endtask

  // RESET BOOKKEEPING
  realtime core_low_since = 0.0, core_low_total = 0.0;
  realtime sc_low_since = 0.0, sc_low_total = 0.0;
  int      core_resets = 0, sc_resets = 0;

  always @(negedge rst_core_n) begin
    if (verbose) $display("%0.3f ns: rst_core_n low", $realtime);
    core_low_since = $realtime;
    core_resets++;
  end
  always @(posedge rst_core_n) core_low_total += $realtime - core_low_since;
  always @(negedge rst_sc_n) begin
    if (verbose) $display("%0.3f ns: rst_sc_n low", $realtime);
    sc_low_since = $realtime;
    sc_resets++;
  end
  always @(posedge rst_sc_n) sc_low_total += $realtime - sc_low_since;

  // INGRESS TRAFFIC
  localparam int TRAFFIC_FULL = 0;
  localparam int TRAFFIC_GAPS = 1;
  localparam int TRAFFIC_IDLE = 2;
  localparam int TRAFFIC_PATTERN = 3;

  int traffic = TRAFFIC_GAPS;
  int port_gap [32];

  initial for (int p = 0; p < 32; p++) port_gap[p] = 0;

  always @(posedge clk_core) begin
    #(period_ns * 0.25);
    ingress_data = {$urandom, $urandom, $urandom, $urandom};
    if (traffic == TRAFFIC_PATTERN)
      case ($urandom % 4)
        0: ingress_data = '1;
        1: ingress_data = '0;
        default: ;
      endcase
    for (int p = 0; p < 32; p++) begin
      case (traffic)
        TRAFFIC_FULL, TRAFFIC_PATTERN: ingress_valid[p] = 1'b1;
        TRAFFIC_IDLE: ingress_valid[p] = 1'b0;
        default: begin
          if (port_gap[p] > 0) port_gap[p]--;
          else if ($urandom % 24 == 0) port_gap[p] = 1 + $urandom % 6;
          ingress_valid[p] = port_gap[p] == 0;
        end
      endcase
    end
  end

  // DOWNLINK TRAFFIC
  localparam int DOWNLINK_RANDOM = 0;
  localparam int DOWNLINK_SINGLE = 1;
  localparam int DOWNLINK_BURST  = 2;
  localparam int DOWNLINK_ON     = 3;
  localparam int DOWNLINK_OFF    = 4;

  int downlink_pattern = DOWNLINK_RANDOM;
  int downlink_run = 0;
  int downlink_singles = 0, downlink_back_to_back = 0;
  bit downlink_previous = 0;

  always @(posedge clk_core) begin
    #(period_ns * 0.25);
    downlink_in_data = {$urandom, $urandom, $urandom};
    case (downlink_pattern)
      DOWNLINK_ON:  downlink_in_valid = 1'b1;
      DOWNLINK_OFF: downlink_in_valid = 1'b0;
      DOWNLINK_SINGLE: begin
        if (downlink_run > 0) begin
          downlink_run--;
          downlink_in_valid = 1'b0;
        end else begin
          downlink_in_valid = 1'b1;
          downlink_run = 1 + $urandom % 3;
        end
      end
      default: begin
        if (downlink_run > 0) downlink_run--;
        else begin
          downlink_in_valid = !downlink_in_valid;
          downlink_run = downlink_in_valid ? (downlink_pattern == DOWNLINK_BURST ? 1 + $urandom % 7 : $urandom % 4)
                                           : $urandom % 4;
        end
      end
    endcase
  end

  always @(posedge clk_core) begin
    if (downlink_in_valid && downlink_previous) downlink_back_to_back++;
    downlink_previous = downlink_in_valid;
  end

  // CONFIGURATION STREAM
  logic [8:0] tx_queue [$];
  int         tx_taken = 0;
  int         tx_gap = 0;
  int         tx_idle = 0;
  int         tx_stalls = 0;

  task automatic flush_tx();
    tx_queue.delete();
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'b0;
    cfg_in_data = '0;
  endtask

  // ANSWER STREAM
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  int         out_ready_mode = READY_HIGH;
  logic [7:0] rx_buffer [16];
  int         rx_length = 0;
  logic [7:0] last_answer [16];
  int         answers_received = 0;
  int         out_stalls = 0;

  // ACTIVE MAPPING FROM THE PORTS
  // A reset can drop the answer of a commit that still completes, so the active mapping is
  // taken as unknown until a STATUS read shows no commit pending.
  typedef struct {
    logic [7:0] header;
    logic [7:0] address;
    int         length;
    bit         discarded;
  } packet_record_t;

  packet_record_t packets_open [$];
  packet_record_t packet_in;
  bit             packet_started = 0;
  bit             discard_next = 0;
  int             answer_length = 0;
  logic [7:0]     answer_head, answer_value;

  bit      active_known = 1;
  bit      active_set_seen = 0;
  int      active_mapping_seen = 0;
  int      commits_open = 0;
  int      commits_done = 0;
  realtime commit_answer_time = 0.0;
  bit      tracking_lost = 0;

  function automatic bit is_commit(input packet_record_t packet);
    return !packet.discarded && packet.header[7:4] == OP_COMMIT && packet.length == 1;
  endfunction

  function automatic bit is_status_read(input packet_record_t packet);
    return !packet.discarded && packet.header[7:4] == OP_REG_READ && packet.length == 2 &&
           packet.address == REG_STATUS;
  endfunction

  function automatic void answer_done();
    packet_record_t packet;
    if (tracking_lost) return;
    if (packets_open.size() == 0) begin
      tracking_lost = 1;
      bench_fail($sformatf("latency check lost the packet of answer %02x", answer_head));
      return;
    end
    packet = packets_open.pop_front();
    if (packet.discarded ? answer_head != ANSWER_DISCARDED : answer_head[7:4] != packet.header[7:4]) begin
      tracking_lost = 1;
      bench_fail($sformatf("latency check paired answer %02x with packet %02x", answer_head, packet.header));
      return;
    end

    if (is_commit(packet)) begin
      commits_open--;
      if (answer_head[3:0] == CODE_DONE) begin
        active_set_seen = !active_set_seen;
        active_mapping_seen = packet.header[3:0];
        commit_answer_time = $realtime;
        commits_done++;
      end
    end

    if (is_status_read(packet) && answer_head == {OP_REG_READ, CODE_DONE} && !answer_value[6]) begin
      if (active_known && (answer_value[2] != active_set_seen || answer_value[5:3] != active_mapping_seen))
        bench_fail($sformatf("STATUS shows set %0d mapping %0d, commits answered give set %0d mapping %0d",
                             answer_value[2], answer_value[5:3], active_set_seen, active_mapping_seen));
      active_known = 1;
      active_set_seen = answer_value[2];
      active_mapping_seen = answer_value[5:3];
    end
  endfunction

  function automatic void track_commits();
    if (!rst_sc_n || !rst_core_n) begin
      if (commits_open > 0) active_known = 0;
      if (!rst_core_n) begin
        active_known = 1;
        active_set_seen = 0;
        active_mapping_seen = 0;
      end
      packets_open.delete();
      packet_started = 0;
      discard_next = 1;
      answer_length = 0;
      commits_open = 0;
      return;
    end

    // answer bytes
    if (cfg_out_valid && cfg_out_ready) begin
      if (answer_length == 0) answer_head = cfg_out_data;
      if (answer_length == 1) answer_value = cfg_out_data;
      answer_length++;
      if (cfg_out_last) begin
        answer_done();
        answer_length = 0;
      end
    end

    // packet bytes
    if (cfg_in_valid && cfg_in_ready) begin
      if (!packet_started) begin
        packet_in = '{header: cfg_in_data, address: 8'd0, length: 0, discarded: discard_next};
        packet_started = 1;
        discard_next = 0;
      end
      if (packet_in.length == 1) packet_in.address = cfg_in_data;
      packet_in.length++;
      if (cfg_in_last) begin
        packets_open.push_back(packet_in);
        if (is_commit(packet_in)) commits_open++;
        packet_started = 0;
      end
    end
  endfunction

  // LATENCY CHECK
`ifdef LATENCY_BOUND_CYCLES
  localparam int LATENCY_BOUND = `LATENCY_BOUND_CYCLES;
`else
  localparam int LATENCY_BOUND = 5;
`endif
  // Slot 0 of frame 0 is sampled two edges after the first edge that sees rst_core_n high,
  // because the slot counter is held by the clear that the reset reaches through two flops.
  localparam int CLEAR_EDGES = 2;

  longint  core_edges = 0;
  realtime previous_core_edge = 0.0;
  int      ingress_slot = -CLEAR_EDGES - 1;   // slot sampled at this edge, negative before frame 0
  longint  ingress_frame = 0;
  longint  last_slot_edge [4];                 // by the two low bits of the frame number
  bit      last_slot_seen [4] = '{default: 0};

  int         latency_frames = 0;
  int         latency_worst = 0;
  int         frames_unassigned = 0;
  logic [7:0] mappings_checked [2] = '{default: '0};   // by set

  function automatic void check_latency();
    core_edges++;

    // word 0 sampled now left at the previous edge
    if (egress_valid && egress_sof) begin
      int frame, gap;
      frame = egress_frame;
      if (!last_slot_seen[frame]) begin
        bench_fail($sformatf("egress_sof of frame number %0d with no such frame filled since reset", frame));
      end else begin
        gap = int'(core_edges - 1 - last_slot_edge[frame]);
        latency_frames++;
        if (gap > latency_worst) latency_worst = gap;
        if (gap > LATENCY_BOUND)
          bench_fail($sformatf("latency of %0d cycles from the last slot of frame number %0d to egress_sof, bound %0d",
                               gap, frame, LATENCY_BOUND));
        if (active_known && !tracking_lost && commits_open == 0 && previous_core_edge > commit_answer_time &&
            !(cfg_in_valid && cfg_in_last && cfg_in_data[7:4] == OP_COMMIT))
          mappings_checked[active_set_seen][active_mapping_seen] = 1'b1;
        else
          frames_unassigned++;
      end
    end

    // slot counter from the reset release
    if (!rst_core_n) begin
      ingress_slot = -CLEAR_EDGES - 1;
      ingress_frame = 0;
      last_slot_seen = '{default: 0};
    end else begin
      ingress_slot++;
      if (ingress_slot == slots) begin
        ingress_slot = 0;
        ingress_frame++;
      end
      if (ingress_slot == slots - 1) begin
        last_slot_edge[ingress_frame % 4] = core_edges;
        last_slot_seen[ingress_frame % 4] = 1;
      end
    end
    previous_core_edge = $realtime;
  endfunction

  function automatic string mapping_list(input logic [7:0] mask);
    string text;
    text = "";
    for (int n = 0; n < 8; n++)
      if (mask[n] && (n == 0 || !mask[n-1])) begin
        int last;
        last = n;
        while (last < 7 && mask[last+1]) last++;
        if (text != "") text = {text, ","};
        text = {text, last == n ? $sformatf("%0d", n) : $sformatf("%0d-%0d", n, last)};
      end
    return text == "" ? "none" : text;
  endfunction

  // These runs commit every mapping and keep each one for whole frames.
  function automatic logic [7:0] mappings_required();
    return (test_name == "mappings" || test_name == "sweep") ? 8'hff : 8'h00;
  endfunction

  function automatic void finish_latency();
    logic [7:0] checked, missing;
    checked = mappings_checked[0] | mappings_checked[1];
    missing = mappings_required() & ~checked;
    $display("latency: %0d frames checked, worst %0d cycles against %0d, mappings checked %s (set A %s, set B %s), %0d frames beside a commit",
             latency_frames, latency_worst, LATENCY_BOUND, mapping_list(checked),
             mapping_list(mappings_checked[0]), mapping_list(mappings_checked[1]), frames_unassigned);
    if (missing != 0) bench_fail($sformatf("latency not checked for mappings %s", mapping_list(missing)));
    if (commits_done > 0 && latency_frames == 0) bench_fail("latency checked on no frame after a commit");
  endfunction

  // SAMPLING
  // One process per clock samples the ports just before the edge, feeds the model and
  // then wakes the drivers and the test sequence, so their order within the edge is fixed.
  event sc_sampled, core_sampled;
  bit   tx_was_taken = 0;
  bit   sampled_sof = 0;
  bit   sampled_valid = 0;

  initial forever begin
    @(posedge clk_sc);
    if (!rst_sc_n || !rst_core_n) rx_length = 0;
    else begin
      if (cfg_out_valid && !cfg_out_ready) out_stalls++;
      if (cfg_out_valid && cfg_out_ready) begin
        if (rx_length < 16) rx_buffer[rx_length] = cfg_out_data;
        rx_length++;
        if (cfg_out_last) begin
          if (verbose) $display("%0.3f ns: answer of %0d bytes, %02x %02x", $realtime, rx_length,
                                rx_buffer[0], rx_buffer[1]);
          last_answer = rx_buffer;
          answers_received++;
          rx_length = 0;
        end
      end
    end

    tx_was_taken = cfg_in_valid && cfg_in_ready;
    if (cfg_in_valid && !cfg_in_ready && rst_sc_n && rst_core_n) tx_stalls++;
    if (tx_was_taken) begin
      if (tx_queue.size() > 0) void'(tx_queue.pop_front());
      tx_taken++;
    end

    track_commits();

    model.now = $realtime;
    model.rst_core_n = rst_core_n;
    model.rst_sc_n = rst_sc_n;
    model.cfg_in_data = cfg_in_data;
    model.cfg_in_last = cfg_in_last;
    model.cfg_in_valid = cfg_in_valid;
    model.cfg_in_ready = cfg_in_ready;
    model.cfg_out_data = cfg_out_data;
    model.cfg_out_last = cfg_out_last;
    model.cfg_out_valid = cfg_out_valid;
    model.cfg_out_ready = cfg_out_ready;
    model.sc_edge();
    -> sc_sampled;
  end

  initial forever begin
    @(posedge clk_core);
    sampled_sof = egress_valid && egress_sof;
    sampled_valid = egress_valid;
    check_latency();
    model.now = $realtime;
    model.rst_core_n = rst_core_n;
    model.ingress_data = ingress_data;
    model.ingress_valid = ingress_valid;
    model.egress_data = egress_data;
    model.egress_valid = egress_valid;
    model.egress_sof = egress_sof;
    model.egress_frame = egress_frame;
    model.downlink_in_data = downlink_in_data;
    model.downlink_in_valid = downlink_in_valid;
    model.downlink_out_data = downlink_out_data;
    model.downlink_out_valid = downlink_out_valid;
    model.core_edge();
    -> core_sampled;
  end

  initial forever begin
    @(negedge rst_core_n or negedge rst_sc_n);
    model.now = $realtime;
    model.reset_fell(rst_core_n, rst_sc_n);
  end

  initial forever begin
    @(posedge rst_core_n or posedge rst_sc_n);
    model.reset_rose(rst_core_n, rst_sc_n);
  end

  // CONFIGURATION DRIVERS
  always @(sc_sampled) begin
    #2.0;
    case (out_ready_mode)
      READY_HIGH:   cfg_out_ready = 1'b1;
      READY_RANDOM: cfg_out_ready = $urandom % 2 == 0;
      default:      cfg_out_ready = 1'b0;
    endcase
    if (tx_was_taken || !cfg_in_valid) begin
      if (tx_queue.size() > 0 && tx_idle == 0) begin
        cfg_in_valid = 1'b1;
        {cfg_in_last, cfg_in_data} = tx_queue[0];
        tx_idle = tx_gap > 0 ? int'($urandom % (tx_gap + 1)) : 0;
      end else begin
        cfg_in_valid = 1'b0;
        cfg_in_last = 1'b0;
        cfg_in_data = '0;
        if (tx_idle > 0) tx_idle--;
      end
    end
  end

  // PACKETS

  task automatic push(input logic [7:0] data, input bit last);
    tx_queue.push_back({last, data});
  endtask

  task automatic send_table_write(input int macro, input int address, input logic [63:0] data);
    push(header(OP_TABLE_WRITE, 4'(macro)), 0);
    push(8'(address), 0);
    for (int k = 0; k < 8; k++) push(data[8*k +: 8], k == 7);
  endtask

  task automatic send_raw_write(input int macro, input int address, input logic [7:0] mask,
                                input logic [63:0] data);
    push(header(OP_RAW_WRITE, 4'(macro)), 0);
    push(8'(address), 0);
    push(mask, 0);
    for (int k = 0; k < 8; k++) push(data[8*k +: 8], k == 7);
  endtask

  task automatic send_read_back(input int macro, input int address);
    push(header(OP_READ_BACK, 4'(macro)), 0);
    push(8'(address), 1);
  endtask

  task automatic send_commit(input int mapping);
    push(header(OP_COMMIT, 4'(mapping)), 1);
  endtask

  task automatic send_reg_write(input logic [7:0] address, input logic [7:0] value);
    push(header(OP_REG_WRITE, 4'd0), 0);
    push(address, 0);
    push(value, 1);
  endtask

  task automatic send_reg_read(input logic [7:0] address);
    push(header(OP_REG_READ, 4'd0), 0);
    push(address, 1);
  endtask

  // Sends a packet of the given length, filling missing bytes with random data.
  task automatic send_sized(input logic [7:0] first, input logic [7:0] second, input int length);
    for (int i = 0; i < length; i++)
      push(i == 0 ? first : (i == 1 ? second : 8'($urandom)), i == length - 1);
  endtask

  task automatic wait_idle(input int limit = 40000);
    int cycles;
    cycles = 0;
    while (tx_queue.size() != 0 || cfg_in_valid || model.outstanding() != 0) begin
      @(sc_sampled);
      cycles++;
      if (cycles == limit) begin
        bench_fail($sformatf("configuration stream stalled: %0d bytes unsent, %0d answers missing",
                             tx_queue.size(), model.outstanding()));
        flush_tx();
        break;
      end
    end
  endtask

  task automatic wait_taken(input int count);
    int cycles;
    cycles = 0;
    while (tx_taken < count && cycles < 4000) begin
      @(sc_sampled);
      cycles++;
    end
    if (tx_taken < count) bench_fail("inbound byte not taken");
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [7:0] value);
    wait_idle();
    send_reg_read(address);
    wait_idle();
    value = last_answer[1];
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [7:0] value);
    send_reg_write(address, value);
    wait_idle();
  endtask

  // EGRESS TIMING HELPERS

  task automatic wait_frames(input int count);
    repeat (count * slots + 6) @(posedge clk_core);
  endtask

  task automatic wait_sof();
    int cycles;
    cycles = 0;
    do begin
      @(core_sampled);
      cycles++;
    end while (!sampled_sof && cycles < 64);
    if (cycles >= 64) bench_fail("no egress_sof while egress runs");
  endtask

  // MAPPINGS
  localparam int SELECT_RANDOM      = foix_elx_stimulus::SELECT_RANDOM;
  localparam int SELECT_PERMUTATION = foix_elx_stimulus::SELECT_PERMUTATION;
  localparam int SELECT_WIDE        = foix_elx_stimulus::SELECT_WIDE;

  task automatic write_mapping(input int mapping);
    for (int w = 0; w < slots; w++)
      for (int m = 0; m < 4; m++)
        send_table_write(m, mapping * 8 + w, stimulus.select_word(w, m));
    wait_idle();
  endtask

  task automatic load_mapping(input int mapping, input int kind);
    stimulus.make_selects(kind, slots);
    write_mapping(mapping);
  endtask

  task automatic load_sweep(input int mapping, input int j);
    stimulus.make_sweep(j, slots);
    write_mapping(mapping);
  endtask

  function automatic int find_ready(input int set, input int avoid = -1);
    int start;
    start = $urandom % 8;
    for (int i = 0; i < 8; i++)
      if ((start + i) % 8 != avoid && model.mapping_ready(set, (start + i) % 8)) return (start + i) % 8;
    return -1;
  endfunction

  // Places the commit byte a given number of core cycles after a word 0 leaves.
  task automatic commit_at(input int mapping, input int offset, input bit settle = 1);
    wait_idle();
    if (model.locked) begin
      wait_sof();
      repeat (offset) @(posedge clk_core);
      #(period_ns * 0.3);
    end
    send_commit(mapping);
    if (settle) begin
      wait_idle();
      wait_frames(2);
    end
  endtask

  task automatic commit_ready(input int offset = 0);
    int n;
    n = find_ready(model.standby_set());
    if (n < 0) begin
      load_mapping(6, SELECT_RANDOM);
      n = 6;
    end
    commit_at(n, offset);
  endtask

  function automatic logic [7:0] random_modes(input bit busy);
    logic [7:0] modes;
    for (int g = 0; g < 4; g++) modes[2*g +: 2] = busy ? 2'($urandom % 3) : 2'($urandom);
    return modes;
  endfunction

  // RESETS

  // Both resets low, each for at least the minimum, with independent edges.
  task automatic reset_both(input real skew_in, input real skew_out);
    real first_low;
    nudge();
    if (skew_in >= 0) rst_core_n = 1'b0; else rst_sc_n = 1'b0;
    #(skew_in >= 0 ? skew_in : -skew_in);
    nudge();
    rst_core_n = 1'b0;
    rst_sc_n = 1'b0;
    first_low = skew_in >= 0 ? skew_in : -skew_in;
    #(RESET_MIN_NS);
    nudge();
    if (skew_out >= 0) rst_core_n = 1'b1; else rst_sc_n = 1'b1;
    #(skew_out >= 0 ? skew_out : -skew_out);
    nudge();
    rst_core_n = 1'b1;
    rst_sc_n = 1'b1;
  endtask

  real reset_extra_ns = 0.0;

  task automatic apply_reset(input int which, input bit flush);
    case (which)
      0: begin
        nudge();
        rst_core_n = 1'b0;
        if (flush) flush_tx();
        #(RESET_MIN_NS + reset_extra_ns);
        nudge();
        rst_core_n = 1'b1;
      end
      1: begin
        nudge();
        rst_sc_n = 1'b0;
        if (flush) flush_tx();
        #(RESET_MIN_NS + reset_extra_ns);
        nudge();
        rst_sc_n = 1'b1;
      end
      default: begin
        if (flush) flush_tx();
        reset_both(real'($urandom % 120) - 60.0, real'($urandom % 120) - 60.0);
      end
    endcase
  endtask

  task automatic wait_resets_high();
    while (!rst_core_n || !rst_sc_n) @(sc_sampled);
  endtask

  // Host recovery: settle STATUS, the standby modes and any word that a lost packet may have written.
  task automatic recover();
    logic [7:0] status;
    int set;
    wait_resets_high();
    out_ready_mode = READY_HIGH;
    wait_idle();
    for (int i = 0; i < 20; i++) begin
      read_reg(REG_STATUS, status);
      if (!status[6] && model.settled()) break;
      repeat (4) @(sc_sampled);
    end
    if (!model.settled()) bench_fail("commit outcome still unknown after reading STATUS");
    read_reg(REG_MODE_NEXT_LO, status);
    read_reg(REG_MODE_NEXT_HI, status);
    read_back_unsure();
    for (int i = 0; i < 4; i++) begin
      int m, a;
      set = model.standby_set();
      m = $urandom % 5;
      a = 8 * ($urandom % 8) + $urandom % slots;
      if (model.word_sure(set, m, a)) send_read_back(m, a);
    end
    wait_idle();
    if (!model.egress_running()) begin
      commit_ready($urandom % (2 * slots));
      read_back_unsure();
    end
  endtask

  task automatic read_back_unsure();
    int set;
    set = model.standby_set();
    for (int i = model.next_unsure(set, 0); i >= 0; i = model.next_unsure(set, i + 1))
      send_read_back(i / 64, i % 64);
    wait_idle();
  endtask

  // Sends one packet and applies a reset after a given number of its bytes were taken.
  localparam int PACKET_TABLE  = 0;
  localparam int PACKET_RAW    = 1;
  localparam int PACKET_READ   = 2;
  localparam int PACKET_COMMIT = 3;
  localparam int TARGET_MAPPING = 1;

  logic [7:0] packet [16];

  function automatic int build_packet(input int kind);
    int m, a;
    a = 8 * TARGET_MAPPING + $urandom % slots;
    case (kind)
      PACKET_TABLE: begin
        m = $urandom % 4;
        packet[0] = header(OP_TABLE_WRITE, 4'(m));
        packet[1] = 8'(a);
        for (int k = 0; k < 8; k++) packet[2+k] = 8'($urandom % (32 * slots));
        return 10;
      end
      PACKET_RAW: begin
        m = $urandom % 5;
        packet[0] = header(OP_RAW_WRITE, 4'(m));
        packet[1] = 8'(a);
        packet[2] = 8'($urandom) | 8'h01;
        for (int k = 0; k < 8; k++) packet[3+k] = 8'($urandom);
        return 11;
      end
      PACKET_READ: begin
        packet[0] = header(OP_READ_BACK, 4'($urandom % 5));
        packet[1] = 8'(a);
        return 2;
      end
      default: begin
        int n;
        n = find_ready(model.standby_set(), TARGET_MAPPING);
        packet[0] = header(OP_COMMIT, 4'(n < 0 ? 7 : n));
        return 1;
      end
    endcase
  endfunction

  task automatic reset_at_byte(input int which, input int kind, input int taken, input bit keep_rest,
                               input real delay_ns);
    int length, start;
    wait_idle();
    length = build_packet(kind);
    start = tx_taken;
    tx_gap = 2;
    for (int i = 0; i < length; i++) push(packet[i], i == length - 1);
    if (taken == 0) #1.0;
    else begin
      wait_taken(start + taken);
      #(delay_ns);
    end
    apply_reset(which, !keep_rest);
    tx_gap = 0;
    send_reg_read(REG_STATUS);
    recover();
  endtask

  // TESTS

  task automatic bring_up();
    logic [7:0] value;
    #1.0;
    rst_core_n = 1'b0;
    rst_sc_n = 1'b0;
    #(300.0 + real'($urandom % 50));
    nudge();
    rst_sc_n = 1'b1;
    #(real'($urandom % 40));
    nudge();
    rst_core_n = 1'b1;
    send_reg_read(REG_STATUS);
    wait_idle();
    read_reg(REG_SLOTS, value);
    slots = model.slots;
    if (slots < 1 || slots > 8) begin
      bench_fail("SLOTS could not be read, stopping");
      finish_run();
    end
    read_reg(REG_STATUS, value);
  endtask

  // Mapping 7 is kept valid in both sets, so a commit is always possible after a reset.
  task automatic setup_tables();
    load_mapping(7, SELECT_PERMUTATION);
    commit_at(7, 0);
    load_mapping(7, SELECT_RANDOM);
  endtask

  task automatic test_workload();
    int words, frames;
    logic [7:0] lo, hi;
    traffic = TRAFFIC_FULL;
    bring_up();
    lo = 8'b10_01_00_10;
    hi = 8'b00_01_10_01;
    write_reg(REG_MODE_NEXT_LO, lo);
    write_reg(REG_MODE_NEXT_HI, hi);
    load_mapping(0, SELECT_PERMUTATION);
    commit_at(0, 0);
    wait_frames(4);

    frames = 1000;
    words = 0;
    wait_sof();
    repeat (frames * slots) begin
      if (sampled_valid) words++;
      @(core_sampled);
    end
    if ((words * 32) % (frames * slots) == 0)
      $display("FIGURE payload_bits_per_cycle %0d", (words * 32) / (frames * slots));
    else
      $display("FIGURE payload_bits_per_cycle %0.3f", real'(words * 32) / real'(frames * slots));
    $display("FIGURE cycles %0d", frames * slots);

    write_reg(REG_MODE_NEXT_LO, 8'b01_10_00_01);
    write_reg(REG_MODE_NEXT_HI, 8'b10_00_01_00);
    load_mapping(1, SELECT_PERMUTATION);
    commit_at(1, $urandom % slots);
    wait_frames(100);
  endtask

  task automatic test_mappings();
    traffic = TRAFFIC_GAPS;
    bring_up();
    for (int n = 0; n < 8; n++) load_mapping(n, n == 5 ? SELECT_WIDE : (n % 2 ? SELECT_PERMUTATION : SELECT_RANDOM));
    commit_at(0, 0);
    for (int n = 0; n < 8; n++) load_mapping(n, n == 2 ? SELECT_WIDE : (n % 2 ? SELECT_RANDOM : SELECT_PERMUTATION));
    // every mapping of both sets, every group mode, commits swept over the frame
    for (int i = 0; i < 16; i++) begin
      logic [7:0] lo, hi;
      for (int g = 0; g < 4; g++) begin
        lo[2*g +: 2] = 2'((i + g) % 4);
        hi[2*g +: 2] = 2'((i + g + 4) % 4);
      end
      write_reg(REG_MODE_NEXT_LO, lo);
      write_reg(REG_MODE_NEXT_HI, hi);
      commit_at(i / 2, i % (2 * slots));
      wait_frames(2);
    end
    // back to back commits
    for (int i = 0; i < 4; i++) begin
      write_reg(REG_MODE_NEXT_LO, random_modes(0));
      write_reg(REG_MODE_NEXT_HI, random_modes(0));
      wait_sof();
      repeat ($urandom % slots) @(posedge clk_core);
      send_commit($urandom % 8);
      send_commit($urandom % 8);
      wait_idle();
      wait_frames(3);
    end
    traffic = TRAFFIC_IDLE;
    wait_frames(3);
    traffic = TRAFFIC_FULL;
    commit_at($urandom % 8, 3);
    wait_frames(3);
  endtask

  // Every select value on every egress bit, with frames of all ones, all zeros and random data.
  task automatic test_sweep();
    traffic = TRAFFIC_PATTERN;
    bring_up();
    for (int j = 0; j < 32; j++) begin
      load_sweep(j % 8, j);
      commit_at(j % 8, j % slots);
      wait_frames(4);
    end
    write_reg(REG_MODE_NEXT_LO, 8'b11_10_01_00);
    write_reg(REG_MODE_NEXT_HI, 8'b00_01_10_11);
    for (int j = 0; j < 4; j++) begin
      load_sweep(j % 8, 7 * j + 3);
      commit_at(j % 8, j);
      wait_frames(4);
    end
  endtask

  // Raw writes that flip one or two bits of a code word, in its data or its check byte.
  task automatic inject_errors(input int mapping, input int errors_wanted);
    int set, w, g, address;
    set = model.standby_set();
    w = $urandom % slots;
    address = mapping * 8 + w;
    g = $urandom % 8;
    for (int e = 0; e < errors_wanted; e++) begin
      bit in_check;
      int bit_index, macro, byte_index;
      logic [63:0] word;
      in_check = $urandom % 3 == 0;
      if (in_check) begin
        macro = CHECK_MACRO;
        byte_index = g;
        bit_index = $urandom % 8;
      end else begin
        macro = g / 2;
        bit_index = 32 * (g % 2) + $urandom % 32;
        byte_index = bit_index / 8;
        bit_index = bit_index % 8;
      end
      word = model.stored_word(set, macro, address);
      word[8 * byte_index + bit_index] = ~word[8 * byte_index + bit_index];
      send_raw_write(macro, address, 8'(1 << byte_index), word);
    end
    wait_idle();
  endtask

  // Single data errors at every bit of every code word, single check-bit errors and double
  // data errors, each pass written over a clean copy of the same mapping in both sets.
  task automatic ecc_sweep(input int mapping);
    stimulus.make_selects(SELECT_RANDOM, slots);
    write_mapping(mapping);
    commit_at(7, 0);
    write_mapping(mapping);
    for (int pass = 0; pass < 8; pass++) begin
      for (int w = 0; w < slots; w++) begin
        logic [63:0] check;
        for (int m = 0; m < 4; m++) begin
          logic [63:0] clean, error;
          clean = stimulus.select_word(w, m);
          check[16*m +: 8] = hsiao_check(clean[31:0]);
          check[16*m + 8 +: 8] = hsiao_check(clean[63:32]);
          error = '0;
          if (pass < 4 || pass >= 6)
            for (int h = 0; h < 2; h++) begin
              int position;
              position = (pass * slots + w + 5 * (2 * m + h)) % 32;
              error[32 * h + position] = 1'b1;
              if (pass >= 6) error[32 * h + (position + 1 + w + m) % 32] = 1'b1;
            end
          send_raw_write(m, mapping * 8 + w, 8'hff, clean ^ error);
        end
        if (pass == 4 || pass == 5) begin
          logic [63:0] error;
          for (int g = 0; g < 8; g++) error[8*g +: 8] = 8'(1 << ((pass * slots + w + g) % 8));
          check = check ^ error;
        end
        send_raw_write(CHECK_MACRO, mapping * 8 + w, 8'hff, check);
      end
      wait_idle();
      commit_at(mapping, pass % slots);
      wait_frames(3);
    end
  endtask

  task automatic read_back_all(input int set_mapping_count);
    for (int m = 0; m < 5; m++)
      for (int i = 0; i < set_mapping_count; i++)
        for (int w = 0; w < slots; w++)
          send_read_back(m, 8 * ((i + 2) % 8) + w);
    wait_idle();
  endtask

  task automatic test_ecc();
    traffic = TRAFFIC_FULL;
    bring_up();
    setup_tables();
    load_mapping(2, SELECT_PERMUTATION);
    load_mapping(3, SELECT_RANDOM);
    commit_at(2, 1);
    load_mapping(2, SELECT_RANDOM);
    load_mapping(3, SELECT_PERMUTATION);
    // read-back of every macro of the standby set during traffic
    read_back_all(2);
    traffic = TRAFFIC_PATTERN;
    ecc_sweep(5);
    traffic = TRAFFIC_FULL;
    for (int trial = 0; trial < 24; trial++) begin
      int n;
      n = 2 + trial % 2;
      inject_errors(n, 1 + (trial / 2) % 3);
      if (trial % 4 == 0) begin
        for (int m = 0; m < 5; m++) send_read_back(m, n * 8 + $urandom % slots);
        wait_idle();
      end
      commit_at(n, trial % slots);
      wait_frames(2);
    end
    read_back_all(2);
    traffic = TRAFFIC_GAPS;
    commit_at(7, 2);
    wait_frames(2);
  endtask

  task automatic test_commits();
    traffic = TRAFFIC_FULL;
    bring_up();
    setup_tables();
    load_mapping(4, SELECT_PERMUTATION);
    commit_at(4, 0);
    load_mapping(4, SELECT_RANDOM);
    // a read-back queued right behind the commit, at every offset in the frame
    for (int k = 0; k < 2 * slots; k++) begin
      int n, w;
      n = model.config_mapping[model.last_config()];
      w = $urandom % slots;
      commit_at(find_ready(model.standby_set()), k, 0);
      send_read_back($urandom % 5, n * 8 + w);
      wait_idle();
      wait_frames(2);
    end
    // a write queued right behind the commit, into the set that was active
    for (int k = 0; k < 2 * slots; k++) begin
      int n, w, m;
      n = model.config_mapping[model.last_config()];
      w = (k + 3) % slots;
      m = $urandom % 4;
      commit_at(find_ready(model.standby_set()), k, 0);
      stimulus.make_selects(SELECT_RANDOM, slots);
      send_table_write(m, n * 8 + w, stimulus.select_word(0, m));
      send_read_back(m, n * 8 + w);
      wait_idle();
      wait_frames(2);
    end
    // two commits back to back
    for (int i = 0; i < 4; i++) begin
      wait_sof();
      repeat (i) @(posedge clk_core);
      send_commit(4);
      send_commit(7);
      wait_idle();
      wait_frames(3);
    end
    // a read-back answer held by cfg_out_ready when a commit follows
    for (int i = 0; i < 4; i++) begin
      out_ready_mode = READY_LOW;
      send_read_back($urandom % 5, 8 * 4 + $urandom % slots);
      send_commit(i % 2 ? 4 : 7);
      send_read_back($urandom % 5, 8 * 7 + $urandom % slots);
      repeat (60 + 10 * i) @(sc_sampled);
      out_ready_mode = i % 2 ? READY_RANDOM : READY_HIGH;
      wait_idle();
      out_ready_mode = READY_HIGH;
      wait_frames(2);
    end
  endtask

  task automatic test_packets();
    logic [7:0] value;
    traffic = TRAFFIC_GAPS;
    bring_up();
    // registers
    for (int a = 0; a < 8; a++) read_reg(8'(a), value);
    for (int i = 0; i < 6; i++) begin
      write_reg(REG_MODE_NEXT_LO, 8'($urandom));
      write_reg(REG_MODE_NEXT_HI, 8'($urandom));
      read_reg(REG_MODE_NEXT_LO, value);
      read_reg(REG_MODE_NEXT_HI, value);
    end
    for (int a = 0; a < 8; a++)
      if (a != REG_MODE_NEXT_LO && a != REG_MODE_NEXT_HI) send_reg_write(8'(a), 8'($urandom));
    for (int i = 0; i < 6; i++) begin
      send_reg_write(8'(8 + $urandom % 248), 8'($urandom));
      send_reg_read(8'(8 + $urandom % 248));
    end
    wait_idle();
    // opcodes outside the table
    for (int op = 0; op < 16; op++)
      if (op == 0 || op > 6)
        for (int length = 1; length < 13; length += 1 + $urandom % 3)
          send_sized(header(4'(op), 4'($urandom)), 8'($urandom % 64), length);
    wait_idle();
    // lengths, with valid arguments
    for (int length = 1; length < 14; length++) begin
      if (length != 10) send_sized(header(OP_TABLE_WRITE, 4'($urandom % 4)), 8'($urandom % 64), length);
      if (length != 11) send_sized(header(OP_RAW_WRITE, 4'($urandom % 5)), 8'($urandom % 64), length);
      if (length != 2)  send_sized(header(OP_READ_BACK, 4'($urandom % 5)), 8'($urandom % 64), length);
      if (length != 1)  send_sized(header(OP_COMMIT, 4'($urandom % 8)), 8'($urandom), length);
      if (length != 3)  send_sized(header(OP_REG_WRITE, 4'd0), REG_MODE_NEXT_LO, length);
      if (length != 2)  send_sized(header(OP_REG_READ, 4'd0), REG_STATUS, length);
      wait_idle();
    end
    // packets longer than any opcode needs
    for (int op = 1; op < 7; op++) begin
      send_sized(header(4'(op), 4'd0), 8'h01, 14 + $urandom % 8);
      send_sized(header(4'(op), 4'd1), 8'h02, 22 + $urandom % 20);
      wait_idle();
    end
    // arguments and addresses out of range
    for (int i = 0; i < 4; i++) begin
      send_sized(header(OP_TABLE_WRITE, 4'(4 + $urandom % 12)), 8'($urandom % 64), 10);
      send_sized(header(OP_TABLE_WRITE, 4'($urandom % 4)), 8'(64 + $urandom % 192), 10);
      send_sized(header(OP_RAW_WRITE, 4'(5 + $urandom % 11)), 8'($urandom % 64), 11);
      send_sized(header(OP_RAW_WRITE, 4'($urandom % 5)), 8'(64 + $urandom % 192), 11);
      send_sized(header(OP_READ_BACK, 4'(5 + $urandom % 11)), 8'($urandom % 64), 2);
      send_sized(header(OP_READ_BACK, 4'($urandom % 5)), 8'(64 + $urandom % 192), 2);
      send_sized(header(OP_COMMIT, 4'(8 + $urandom % 8)), 8'd0, 1);
    end
    wait_idle();
    // table traffic under random back-pressure and with gaps in the inbound stream
    out_ready_mode = READY_RANDOM;
    tx_gap = 3;
    load_mapping(5, SELECT_RANDOM);
    for (int i = 0; i < 40; i++) begin
      case ($urandom % 4)
        0: send_read_back($urandom % 5, 8 * 5 + $urandom % slots);
        1: send_reg_read(8'($urandom % 6));
        2: send_raw_write($urandom % 5, 8 * ($urandom % 8) + $urandom % slots, 8'($urandom), {$urandom, $urandom});
        default: send_reg_write(REG_MODE_NEXT_LO + 8'($urandom % 2), 8'($urandom));
      endcase
    end
    wait_idle();
    tx_gap = 0;
    // full FIFOs: answers held until the inbound stream stalls
    for (int round = 0; round < 3; round++) begin
      int stalls;
      out_ready_mode = READY_LOW;
      stalls = tx_stalls;
      for (int i = 0; i < 24; i++) begin
        if (i % 3 == 0) send_read_back($urandom % 5, 8 * 5 + $urandom % slots);
        else send_reg_read(8'($urandom % 6));
      end
      repeat (150) @(sc_sampled);
      if (tx_stalls == stalls) $display("note: inbound stream did not stall with answers held");
      out_ready_mode = round == 1 ? READY_RANDOM : READY_HIGH;
      wait_idle();
    end
    out_ready_mode = READY_HIGH;
    load_mapping(5, SELECT_RANDOM);
    write_reg(REG_MODE_NEXT_LO, random_modes(0));
    commit_at(5, 2);
    for (int a = 0; a < 6; a++) read_reg(8'(a), value);
    wait_frames(2);
  endtask

  // R5: B active, mapping 2 loaded into A, commit 2, then rst_core_n and a host that reads STATUS.
  task automatic lost_commit_sequence(input bit answered);
    logic [7:0] status;
    if (!model.config_set[model.last_config()]) commit_ready($urandom % slots);
    load_mapping(2, SELECT_RANDOM);
    if (answered) begin
      commit_at(2, $urandom % slots);
      repeat ($urandom % 20) @(posedge clk_core);
    end else begin
      int start;
      start = tx_taken;
      send_commit(2);
      wait_taken(start + 1);
      #(real'($urandom % 60) + 1.0);
    end
    apply_reset(0, 1);
    send_reg_read(REG_STATUS);
    wait_idle();
    read_reg(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[7] !== 1'b0 || status[5:3] !== 3'd0 || status[2] !== 1'b0)
      $display("note: STATUS %02x after the core reset", status);
    load_mapping(2, SELECT_PERMUTATION);
    commit_at(2, $urandom % slots);
    wait_frames(2);
  endtask

  task automatic test_reset(input int which);
    traffic = TRAFFIC_GAPS;
    bring_up();
    setup_tables();
    load_mapping(TARGET_MAPPING, SELECT_RANDOM);
    commit_at(TARGET_MAPPING, 3);
    load_mapping(TARGET_MAPPING, SELECT_RANDOM);
    // each byte of a table write, a raw write, a read-back and a commit
    for (int kind = 0; kind < 4; kind++) begin
      int length;
      length = kind == PACKET_TABLE ? 10 : kind == PACKET_RAW ? 11 : kind == PACKET_READ ? 2 : 1;
      for (int k = 0; k <= length; k++) begin
        reset_extra_ns = (k % 3 == 0) ? 0.0 : real'($urandom % 100);
        reset_at_byte(which, kind, k, k % 2 == 1, 1.0 + real'($urandom % 23));
      end
    end
    // resets while the answer of a finished packet is held back
    for (int i = 0; i < 4; i++) begin
      out_ready_mode = READY_LOW;
      send_read_back($urandom % 5, 8 * TARGET_MAPPING + $urandom % slots);
      send_reg_read(REG_STATUS);
      repeat (20 + $urandom % 20) @(sc_sampled);
      reset_extra_ns = 0.0;
      apply_reset(which, 0);
      recover();
    end
    // a commit that crosses the clocks while the reset falls
    for (int d = 0; d < 12; d++) begin
      reset_extra_ns = 0.0;
      reset_at_byte(which, PACKET_COMMIT, 1, 0, 1.0 + d * period_ns / 2.0);
      wait_frames(1);
    end
    if (which == 0) begin
      lost_commit_sequence(1);
      lost_commit_sequence(0);
      lost_commit_sequence(0);
    end
    wait_frames(2);
  endtask

  task automatic random_packet(input int index);
    int a;
    a = 8 * (1 + index % 6) + $urandom % slots;
    case ($urandom % 8)
      0, 1: begin
        stimulus.make_selects(SELECT_RANDOM, slots);
        send_table_write($urandom % 4, a, stimulus.select_word(0, 0));
      end
      2: send_raw_write($urandom % 5, a, 8'($urandom), {$urandom, $urandom});
      3: send_read_back($urandom % 5, a);
      4: send_reg_read(8'($urandom % 6));
      5: send_reg_write(REG_MODE_NEXT_LO + 8'($urandom % 2), 8'($urandom));
      6: send_sized(header(4'($urandom), 4'($urandom)), 8'($urandom), 1 + $urandom % 12);
      default: send_reg_read(REG_MODE_LO + 8'($urandom % 2));
    endcase
  endtask

  task automatic test_reset_mix();
    traffic = TRAFFIC_GAPS;
    bring_up();
    setup_tables();
    load_mapping(TARGET_MAPPING, SELECT_RANDOM);
    // resets stepped through the crossing of the last byte of a commit and of a write
    for (int d = 0; d < 21; d++) begin
      reset_extra_ns = 0.0;
      reset_at_byte(d % 3, PACKET_COMMIT, 1, 0, 0.5 + d * period_ns / 2.0);
      reset_at_byte((d + 1) % 3, PACKET_TABLE, 10, 0, 0.5 + d * period_ns / 2.0);
    end
    // minimum-length resets from random states
    for (int i = 0; i < 30; i++) begin
      int count;
      count = 1 + $urandom % 4;
      out_ready_mode = $urandom % 3 == 0 ? READY_RANDOM : READY_HIGH;
      traffic = $urandom % 4 == 0 ? TRAFFIC_FULL : TRAFFIC_GAPS;
      for (int p = 0; p < count; p++) random_packet(p);
      if ($urandom % 3 == 0 && model.settled()) begin
        int n;
        n = find_ready(model.standby_set(), TARGET_MAPPING);
        if (n >= 0) send_commit(n);
      end
      repeat ($urandom % 40) @(sc_sampled);
      #(real'($urandom % 25));
      reset_extra_ns = 0.0;
      apply_reset($urandom % 3, $urandom % 2);
      send_reg_read(REG_STATUS);
      recover();
    end
    out_ready_mode = READY_HIGH;
    wait_frames(2);
  endtask

  task automatic test_downlink();
    logic [7:0] value;
    traffic = TRAFFIC_GAPS;
    bring_up();
    for (int round = 0; round < 3; round++) begin
      downlink_pattern = DOWNLINK_SINGLE;
      repeat (200) @(posedge clk_core);
      downlink_pattern = DOWNLINK_BURST;
      repeat (200) @(posedge clk_core);
      downlink_pattern = DOWNLINK_ON;
      repeat (40) @(posedge clk_core);
      downlink_pattern = DOWNLINK_OFF;
      repeat (10) @(posedge clk_core);
      downlink_pattern = DOWNLINK_ON;
      repeat (20 + round) @(posedge clk_core);
      #(period_ns * 0.5);
      reset_extra_ns = 0.0;
      apply_reset(round == 1 ? 1 : 0, 0);
      send_reg_read(REG_STATUS);
      downlink_pattern = DOWNLINK_RANDOM;
      wait_resets_high();
      repeat (200) @(posedge clk_core);
      wait_idle();
    end
    read_reg(REG_STATUS, value);
    setup_tables();
    downlink_pattern = DOWNLINK_SINGLE;
    wait_frames(20);
  endtask

  task automatic test_random();
    traffic = TRAFFIC_GAPS;
    bring_up();
    setup_tables();
    for (int i = 0; i < 60; i++) begin
      case ($urandom % 10)
        0: load_mapping(1 + $urandom % 6, $urandom % 3);
        1, 2: begin
          if ($urandom % 2) begin
            write_reg(REG_MODE_NEXT_LO, random_modes(0));
            write_reg(REG_MODE_NEXT_HI, random_modes(0));
          end
          commit_ready($urandom % (2 * slots));
        end
        3: inject_errors(find_ready(model.standby_set()) < 0 ? 7 : find_ready(model.standby_set()), 1 + $urandom % 2);
        4: begin
          out_ready_mode = READY_RANDOM;
          for (int p = 0; p < 8; p++) random_packet(p);
          wait_idle();
          out_ready_mode = READY_HIGH;
        end
        5: begin
          traffic = $urandom % 3;
          downlink_pattern = $urandom % 5;
        end
        6: begin
          for (int p = 0; p < 3; p++) random_packet(p);
          repeat ($urandom % 30) @(sc_sampled);
          #(real'($urandom % 25));
          reset_extra_ns = real'($urandom % 50);
          apply_reset($urandom % 3, $urandom % 2);
          send_reg_read(REG_STATUS);
          recover();
        end
        7: read_back_all(1);
        8: begin
          int n;
          n = find_ready(model.standby_set());
          if (n >= 0) begin
            commit_at(n, $urandom % slots, 0);
            if ($urandom % 2) send_read_back($urandom % 5, 8 * ($urandom % 8) + $urandom % slots);
            else send_commit(find_ready(!model.standby_set()) < 0 ? 7 : find_ready(!model.standby_set()));
            wait_idle();
          end
        end
        default: wait_frames(4);
      endcase
      traffic = traffic == TRAFFIC_IDLE ? TRAFFIC_GAPS : traffic;
    end
    wait_frames(2);
  endtask

  // END OF RUN

  task automatic finish_run();
    logic [7:0] status;
    out_ready_mode = READY_HIGH;
    wait_resets_high();
    wait_idle();
    read_reg(REG_STATUS, status);
    wait_frames(2);
    if (core_low_total >= $realtime / 2.0 || sc_low_total >= $realtime / 2.0)
      bench_fail($sformatf("resets low too long: rst_core_n %0.1f ns, rst_sc_n %0.1f ns of %0.1f ns",
                           core_low_total, sc_low_total, $realtime));
    $display("summary: test %s seed %0d, %0.1f us, %0d frames, %0d commits, %0d answers, %0d discards",
             test_name, seed, $realtime / 1000.0, model.frames_checked, model.commits_seen,
             model.answers_checked, model.discards_seen);
    $display("summary: %0d core resets, %0d sc resets, %0d corrected and %0d uncorrectable code words committed",
             core_resets, sc_resets, model.corrected_words, model.uncorrectable_words);
    $display("summary: inbound stalls %0d, answer stalls %0d, downlink back-to-back %0d",
             tx_stalls, out_stalls, downlink_back_to_back);
    $display("summary: %0d frames explained by one configuration, %0d by either side of a commit, commit slots %08b",
             model.frames_single, model.frames_either, model.commit_phases);
    $display("summary: smallest time from an old frame's first word to the commit answer %0.1f ns", model.answer_margin);
    finish_latency();
    if (model.errors != 0 || bench_errors != 0)
      $display("BENCH FAIL: %0d model and %0d testbench errors", model.errors, bench_errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    sc_offset_ns = real'($urandom % 25000) / 1000.0;
    fork
      run_core_clock();
      run_sc_clock();
      begin
        #(limit_ns);
        $display("BENCH FAIL: watchdog expired at %0.1f ns in test %s", $realtime, test_name);
        $fatal(1, "watchdog");
      end
    join_none
    case (test_name)
      "workload":   test_workload();
      "mappings":   test_mappings();
      "ecc":        test_ecc();
      "sweep":      test_sweep();
      "commits":    test_commits();
      "packets":    test_packets();
      "reset_core": test_reset(0);
      "reset_sc":   test_reset(1);
      "reset_mix":  test_reset_mix();
      "downlink":   test_downlink();
      "random":     test_random();
      default:      bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
