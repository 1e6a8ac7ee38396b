// Ingress capture register and nibble packing of the eight port groups.
module gearbox (
  input  logic         clk,
  input  logic         rst_n,
  // Port 4g+1 bits 3:2 and ports 4g+2 and 4g+3 bits 3:1 are used by no mode.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ingress_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ingress_valid,
  input  logic [15:0]  mode,            // group g on bits 2g+1:2g
  output logic [31:0]  nibble           // group g on bits 4g+3:4g
);

  localparam logic [1:0] MODE_1X560 = 2'd0;
  localparam logic [1:0] MODE_2X280 = 2'd1;
  localparam logic [1:0] MODE_4X140 = 2'd2;

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [3:0] port0_q;
    logic [1:0] port1_q;
    logic       port2_q;
    logic       port3_q;
    logic [3:0] valid_q;
    logic [3:0] port0;
    logic [1:0] port1;
    logic       port2;
    logic       port3;
    logic [1:0] group_mode;
    logic [3:0] lanes;

    // INGRESS REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port0_q <= 4'd0;
        port1_q <= 2'd0;
        port2_q <= 1'b0;
        port3_q <= 1'b0;
        valid_q <= 4'd0;
      end else begin
        port0_q <= ingress_data[16*g +: 4];
        port1_q <= ingress_data[16*g+4 +: 2];
        port2_q <= ingress_data[16*g+8];
        port3_q <= ingress_data[16*g+12];
        valid_q <= ingress_valid[4*g +: 4];
      end
    end

    // PACKING
    assign port0 = port0_q & {4{valid_q[0]}};
    assign port1 = port1_q & {2{valid_q[1]}};
    assign port2 = port2_q & valid_q[2];
    assign port3 = port3_q & valid_q[3];

    assign group_mode = mode[2*g +: 2];

    always_comb begin
      case (group_mode)
        MODE_1X560: lanes = port0;
        MODE_2X280: lanes = {port1, port0[1:0]};
        MODE_4X140: lanes = {port3, port2, port1[0], port0[0]};
        default: lanes = 4'b0000;
      endcase
    end

    assign nibble[4*g +: 4] = lanes;
  end

endmodule
