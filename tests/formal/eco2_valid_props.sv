// The valid that the error registers take is the egress valid of the word in the class registers.
module valid_props (
  input logic        clk,
  input logic        clear,
  input logic        commit_request,
  input logic [2:0]  commit_mapping,
  input logic [15:0] mode_next,
  input logic        status_read,
  input logic        disagreement_given,
  input logic        set_differ
);
  logic [2:0]      read_valid_copy;
  logic            read_valid_next;
  logic            ecc_set;
  logic [2:0]      ecc_set_next_copy;
  logic            started = 1'b0;
  logic            valid_next_q;

  frame_ctrl dut (.clk, .clear, .commit_request, .commit_mapping, .mode_next, .status_read, .disagreement_given, .set_differ,
    .slot(), .first_word(), .table_word(), .table_set_copy(), .table_mapping_copy(),
    .ecc_set_next_copy, .read_frame_copy(), .read_valid_copy, .mode_active(), .active_set(),
    .active_mapping(), .pending(), .running(), .commit_busy(), .disagreement(),
    .ecc_set, .read_valid_next);

  always_ff @(posedge clk) begin
    started <= 1'b1;
    valid_next_q <= clear ? 1'b0 : read_valid_next;
  end

  always_comb begin
    if (started) begin
      assert (((read_valid_copy[0] & read_valid_copy[1]) | (read_valid_copy[0] & read_valid_copy[2]) |
               (read_valid_copy[1] & read_valid_copy[2])) == valid_next_q);
    end
  end
endmodule
