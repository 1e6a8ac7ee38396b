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
  output logic       ecc_set
);

  localparam logic [2:0] LAST_SLOT = 3'(SLOTS - 1);
  localparam logic [2:0] TABLE_SLOT = 3'(SLOTS - 5);
  localparam logic [2:0] ECC_SLOT = 3'(SLOTS - 2);

  logic boundary;
  logic take;
  logic table_switch;
  logic ecc_switch;

  assign boundary = (voted_slot == LAST_SLOT);
  assign take = boundary & voted_pending;

  // DELAYED SET SELECTS
  // The address of word 0 of a frame is loaded three edges before the frame reaches the read
  // register and its data is captured one edge before, so the table select follows the active
  // set into slot SLOTS-4 and the ECC select into slot SLOTS-1.
  assign table_switch = (voted_slot == TABLE_SLOT);
  assign ecc_switch = (voted_slot == ECC_SLOT);

  always_ff @(posedge clk) begin
    if (clear) begin
      slot <= LAST_SLOT;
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
      ecc_set <= 1'b0;
    end else begin
      slot <= boundary ? 3'd0 : voted_slot + 3'd1;
      frame <= boundary ? voted_frame + 2'd1 : voted_frame;
      active_set <= voted_active_set ^ take;
      active_mapping <= take ? voted_pending_mapping : voted_active_mapping;
      pending <= (voted_pending & ~take) | commit_request;
      pending_mapping <= commit_request ? commit_mapping : voted_pending_mapping;
      running <= voted_running | take;
      read_frame <= boundary ? voted_frame : voted_read_frame;
      read_valid <= boundary ? voted_running : voted_read_valid;
      table_set <= table_switch ? voted_active_set : voted_table_set;
      table_mapping <= table_switch ? voted_active_mapping : voted_table_mapping;
      ecc_set <= ecc_switch ? voted_active_set : voted_ecc_set;
    end
  end

endmodule
