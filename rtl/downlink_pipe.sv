// Three register stages of the downlink frame bus.
module downlink_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [79:0] in_data,
  input  logic        in_valid,
  output logic [79:0] out_data,
  output logic        out_valid
);

  logic [79:0] stage1_data;
  logic [79:0] stage2_data;
  logic [79:0] stage3_data;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;

  // VALID STAGES
  // Clocked every cycle, so a single valid cycle leaves the pipeline after three edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // DATA STAGES
  clock_gate u_cg_stage1 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  clock_gate u_cg_stage2 (
    .clk     (clk),
    .enable  (stage1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  clock_gate u_cg_stage3 (
    .clk     (clk),
    .enable  (stage2_valid),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_data <= '0;
    end else begin
      stage1_data <= in_data;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_data <= '0;
    end else begin
      stage2_data <= stage1_data;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_data <= '0;
    end else begin
      stage3_data <= stage2_data;
    end
  end

  assign out_data = stage3_data;
  assign out_valid = stage3_valid;

endmodule
