// Triplicated frame controller with its voters, delayed set selects and active modes.
module frame_ctrl #(
  parameter int SLOTS = 8
) (
  input  logic            clk,
  input  logic            clear,
  input  logic            commit_request,
  input  logic [2:0]      commit_mapping,
  input  logic [15:0]     mode_next,
  input  logic            status_read,
  input  logic            set_differ,       // a channel's set select flops disagree
  output logic [2:0]      slot,
  output logic            first_word,
  output logic [2:0]      table_word,
  output logic [2:0]      table_set_copy,
  output logic [2:0][2:0] table_mapping_copy,
  output logic [2:0]      ecc_set_next_copy,
  output logic [2:0][1:0] read_frame_copy,
  output logic [2:0]      read_valid_copy,
  output logic [15:0]     mode_active,
  output logic            active_set,
  output logic [2:0]      active_mapping,
  output logic            pending,
  output logic            running,
  output logic            commit_busy,
  output logic            disagreement
);

  localparam int STATE_BITS = 24;
  localparam logic [2:0] FIRST_TABLE_SLOT = 3'(SLOTS - 5);

  // state of each copy, in the order of the copy's outputs
  logic [2:0][STATE_BITS-1:0] copy_state;
  logic [STATE_BITS-1:0]      voted;

  logic [2:0] voted_slot;
  logic       voted_last_slot;
  logic       voted_take;
  logic [1:0] voted_frame;
  logic       voted_active_set;
  logic [2:0] voted_active_mapping;
  logic       voted_pending;
  logic [2:0] voted_pending_mapping;
  logic       voted_running;
  logic [1:0] voted_read_frame;
  logic       voted_read_valid;
  logic       voted_table_set;
  logic [2:0] voted_table_mapping;
  logic       voted_ecc_set;
  logic       differ;

  // COPIES
  frame_ctrl_copy #(
    .SLOTS (SLOTS)
  ) u_copy0 (
    .clk                   (clk),
    .clear                 (clear),
    .commit_request        (commit_request),
    .commit_mapping        (commit_mapping),
    .voted_slot            (voted_slot),
    .voted_last_slot       (voted_last_slot),
    .voted_take            (voted_take),
    .voted_frame           (voted_frame),
    .voted_active_set      (voted_active_set),
    .voted_active_mapping  (voted_active_mapping),
    .voted_pending         (voted_pending),
    .voted_pending_mapping (voted_pending_mapping),
    .voted_running         (voted_running),
    .voted_read_frame      (voted_read_frame),
    .voted_read_valid      (voted_read_valid),
    .voted_table_set       (voted_table_set),
    .voted_table_mapping   (voted_table_mapping),
    .voted_ecc_set         (voted_ecc_set),
    .slot                  (copy_state[0][23:21]),
    .last_slot             (copy_state[0][20]),
    .take                  (copy_state[0][19]),
    .frame                 (copy_state[0][18:17]),
    .active_set            (copy_state[0][16]),
    .active_mapping        (copy_state[0][15:13]),
    .pending               (copy_state[0][12]),
    .pending_mapping       (copy_state[0][11:9]),
    .running               (copy_state[0][8]),
    .read_frame            (copy_state[0][7:6]),
    .read_valid            (copy_state[0][5]),
    .table_set             (copy_state[0][4]),
    .table_mapping         (copy_state[0][3:1]),
    .ecc_set               (copy_state[0][0]),
    .ecc_set_next          (ecc_set_next_copy[0])
  );

  frame_ctrl_copy #(
    .SLOTS (SLOTS)
  ) u_copy1 (
    .clk                   (clk),
    .clear                 (clear),
    .commit_request        (commit_request),
    .commit_mapping        (commit_mapping),
    .voted_slot            (voted_slot),
    .voted_last_slot       (voted_last_slot),
    .voted_take            (voted_take),
    .voted_frame           (voted_frame),
    .voted_active_set      (voted_active_set),
    .voted_active_mapping  (voted_active_mapping),
    .voted_pending         (voted_pending),
    .voted_pending_mapping (voted_pending_mapping),
    .voted_running         (voted_running),
    .voted_read_frame      (voted_read_frame),
    .voted_read_valid      (voted_read_valid),
    .voted_table_set       (voted_table_set),
    .voted_table_mapping   (voted_table_mapping),
    .voted_ecc_set         (voted_ecc_set),
    .slot                  (copy_state[1][23:21]),
    .last_slot             (copy_state[1][20]),
    .take                  (copy_state[1][19]),
    .frame                 (copy_state[1][18:17]),
    .active_set            (copy_state[1][16]),
    .active_mapping        (copy_state[1][15:13]),
    .pending               (copy_state[1][12]),
    .pending_mapping       (copy_state[1][11:9]),
    .running               (copy_state[1][8]),
    .read_frame            (copy_state[1][7:6]),
    .read_valid            (copy_state[1][5]),
    .table_set             (copy_state[1][4]),
    .table_mapping         (copy_state[1][3:1]),
    .ecc_set               (copy_state[1][0]),
    .ecc_set_next          (ecc_set_next_copy[1])
  );

  frame_ctrl_copy #(
    .SLOTS (SLOTS)
  ) u_copy2 (
    .clk                   (clk),
    .clear                 (clear),
    .commit_request        (commit_request),
    .commit_mapping        (commit_mapping),
    .voted_slot            (voted_slot),
    .voted_last_slot       (voted_last_slot),
    .voted_take            (voted_take),
    .voted_frame           (voted_frame),
    .voted_active_set      (voted_active_set),
    .voted_active_mapping  (voted_active_mapping),
    .voted_pending         (voted_pending),
    .voted_pending_mapping (voted_pending_mapping),
    .voted_running         (voted_running),
    .voted_read_frame      (voted_read_frame),
    .voted_read_valid      (voted_read_valid),
    .voted_table_set       (voted_table_set),
    .voted_table_mapping   (voted_table_mapping),
    .voted_ecc_set         (voted_ecc_set),
    .slot                  (copy_state[2][23:21]),
    .last_slot             (copy_state[2][20]),
    .take                  (copy_state[2][19]),
    .frame                 (copy_state[2][18:17]),
    .active_set            (copy_state[2][16]),
    .active_mapping        (copy_state[2][15:13]),
    .pending               (copy_state[2][12]),
    .pending_mapping       (copy_state[2][11:9]),
    .running               (copy_state[2][8]),
    .read_frame            (copy_state[2][7:6]),
    .read_valid            (copy_state[2][5]),
    .table_set             (copy_state[2][4]),
    .table_mapping         (copy_state[2][3:1]),
    .ecc_set               (copy_state[2][0]),
    .ecc_set_next          (ecc_set_next_copy[2])
  );

  // VOTE
  vote3 #(
    .WIDTH (STATE_BITS)
  ) u_vote_state (
    .a (copy_state[0]),
    .b (copy_state[1]),
    .c (copy_state[2]),
    .y (voted)
  );

  assign voted_slot = voted[23:21];
  assign voted_last_slot = voted[20];
  assign voted_take = voted[19];
  assign voted_frame = voted[18:17];
  assign voted_active_set = voted[16];
  assign voted_active_mapping = voted[15:13];
  assign voted_pending = voted[12];
  assign voted_pending_mapping = voted[11:9];
  assign voted_running = voted[8];
  assign voted_read_frame = voted[7:6];
  assign voted_read_valid = voted[5];
  assign voted_table_set = voted[4];
  assign voted_table_mapping = voted[3:1];
  assign voted_ecc_set = voted[0];

  // DISAGREEMENT FLAG
  assign differ = (copy_state[0] != copy_state[1]) | (copy_state[0] != copy_state[2]) | set_differ;

  always_ff @(posedge clk) begin
    if (clear) begin
      disagreement <= 1'b0;
    end else begin
      disagreement <= (disagreement & ~status_read) | differ;
    end
  end

  // ACTIVE MODES
  // Loaded at the take, the edge that samples slot 0 of the first frame of the new set.
  always_ff @(posedge clk) begin
    if (clear) begin
      mode_active <= 16'd0;
    end else if (voted_take) begin
      mode_active <= mode_next;
    end
  end

  // POINTS OF USE
  for (genvar i = 0; i < 3; i++) begin : g_copy_out
    assign table_set_copy[i] = copy_state[i][4];
    assign table_mapping_copy[i] = copy_state[i][3:1];
    assign read_frame_copy[i] = copy_state[i][7:6];
    assign read_valid_copy[i] = copy_state[i][5];
  end

  assign slot = voted_slot;
  assign first_word = (voted_slot == 3'd0);

  // Word whose table address is loaded at the next edge.
  assign table_word = (voted_slot >= FIRST_TABLE_SLOT) ? voted_slot - FIRST_TABLE_SLOT : voted_slot + 3'd5;

  assign active_set = voted_active_set;
  assign active_mapping = voted_active_mapping;
  assign pending = voted_pending;
  assign running = voted_running;

  // A commit stays busy until the table address reads the new set.
  assign commit_busy = voted_pending | (voted_table_set != voted_active_set);

endmodule
