// Staging fill and read registers, filled one nibble per group and slot.
module staging #(
  parameter int SLOTS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [2:0]          slot,            // voted slot held in the ingress register
  input  logic [31:0]         nibble,          // group g on bits 4g+3:4g
  output logic [32*SLOTS-1:0] read_bits
);

  localparam int FIELD = 4 * SLOTS;
  localparam int FILL = FIELD - 4;             // the last slot goes straight to the read register
  localparam logic [2:0] LAST_SLOT = 3'(SLOTS - 1);

  logic last_slot;
  logic fill_enable;

  // SLOT DECODE
  // Both enables come from the voted slot, so all eight read fields load on the same edge.
  assign last_slot = (slot == LAST_SLOT);
  assign fill_enable = ~last_slot;

  // GROUP FIELDS
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic             fill_clk;
    logic             read_clk;
    logic [FILL-1:0]  fill_q;
    logic [FIELD-1:0] read_q;

    // FILL REGISTER
    clock_gate u_cg_fill (
      .clk     (clk),
      .enable  (fill_enable),
      .scan_en (scan_en),
      .gclk    (fill_clk)
    );

    always_ff @(posedge fill_clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_q <= '0;
      end else begin
        for (int s = 0; s < SLOTS - 1; s++) begin
          if (slot == 3'(s)) begin
            fill_q[4*s +: 4] <= nibble[4*g +: 4];
          end
        end
      end
    end

    // READ REGISTER
    clock_gate u_cg_read (
      .clk     (clk),
      .enable  (last_slot),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_q <= '0;
      end else begin
        read_q <= {nibble[4*g +: 4], fill_q};
      end
    end

    assign read_bits[FIELD*g +: FIELD] = read_q;
  end

endmodule
