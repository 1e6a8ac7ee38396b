// One copy of the frame controller state, stepped from the voted state.
(* keep_hierarchy *)
module frame_ctrl_copy #(
  parameter int SLOTS = 8
) (
  input  logic       clk,
  input  logic       clear,
  input  logic       commit_request,
  input  logic [2:0] commit_mapping,
  input  logic [2:0] voted_slot,
  input  logic       voted_last_slot,
  input  logic       voted_take,
  input  logic [1:0] voted_frame,
  input  logic       voted_active_set,
  input  logic [2:0] voted_active_mapping,
  input  logic       voted_pending,
  input  logic [2:0] voted_pending_mapping,
  input  logic       voted_running,
  input  logic [1:0] voted_read_frame,
  input  logic       voted_read_valid,
  input  logic       voted_table_set,
  input  logic [2:0] voted_table_mapping,
  input  logic       voted_ecc_set,
  output logic [2:0] slot,                 // slot held in the ingress register
  output logic       last_slot,            // slot is the last of the frame
  output logic       take,                 // a pending commit is taken at the next edge
  output logic [1:0] frame,                // frame being filled
  output logic       active_set,
  output logic [2:0] active_mapping,
  output logic       pending,
  output logic [2:0] pending_mapping,
  output logic       running,
  output logic [1:0] read_frame,
  output logic       read_valid,
  output logic       table_set,            // set and mapping at the table address
  output logic [2:0] table_mapping,
  output logic       ecc_set,
  output logic       ecc_set_next          // also loaded by the set select flops of each channel
);

  localparam logic [2:0] LAST_SLOT = 3'(SLOTS - 1);
  localparam logic [2:0] BEFORE_LAST_SLOT = 3'(SLOTS - 2);
  localparam logic [2:0] TABLE_SLOT = 3'(SLOTS - 6);
  localparam logic [2:0] ECC_SLOT = 3'(SLOTS - 3);

  logic boundary;
  logic next_last_slot;
  logic next_pending;
  logic table_switch;
  logic ecc_switch;

  // BOUNDARY
  // The last slot and the take are registered a cycle ahead, so the frame boundary and the load
  // of the active modes come from flops.
  assign boundary = voted_last_slot;
  assign next_last_slot = ~boundary & (voted_slot == BEFORE_LAST_SLOT);
  assign next_pending = (voted_pending & ~voted_take) | commit_request;

  // DELAYED SET SELECTS
  // The address of word 0 of a frame is loaded four edges before the frame reaches the read
  // register and its data is captured two edges before, so the table select follows the active
  // set into slot SLOTS-5 and the ECC select into slot SLOTS-2.
  assign table_switch = (voted_slot == TABLE_SLOT);
  assign ecc_switch = (voted_slot == ECC_SLOT);

  assign ecc_set_next = ~clear & (ecc_switch ? voted_active_set : voted_ecc_set);

  always_ff @(posedge clk) begin
    if (clear) begin
      slot <= LAST_SLOT;
      last_slot <= 1'b1;
      take <= 1'b0;
      frame <= 2'b11;
      active_set <= 1'b0;
      active_mapping <= 3'd0;
      pending <= 1'b0;
      pending_mapping <= 3'd0;
      running <= 1'b0;
      read_frame <= 2'b00;
      read_valid <= 1'b0;
      table_set <= 1'b0;
      table_mapping <= 3'd0;
    end else begin
      slot <= boundary ? 3'd0 : voted_slot + 3'd1;
      last_slot <= next_last_slot;
      take <= next_last_slot & next_pending;
      frame <= boundary ? voted_frame + 2'd1 : voted_frame;
      active_set <= voted_active_set ^ voted_take;
      active_mapping <= voted_take ? voted_pending_mapping : voted_active_mapping;
      pending <= next_pending;
      pending_mapping <= commit_request ? commit_mapping : voted_pending_mapping;
      running <= voted_running | voted_take;
      read_frame <= boundary ? voted_frame : voted_read_frame;
      read_valid <= boundary ? voted_running : voted_read_valid;
      table_set <= table_switch ? voted_active_set : voted_table_set;
      table_mapping <= table_switch ? voted_active_mapping : voted_table_mapping;
    end
  end

  always_ff @(posedge clk) begin
    ecc_set <= ecc_set_next;
  end

endmodule
