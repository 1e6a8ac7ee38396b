`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int    CHAINS = 8;
  localparam int    MARGIN = 64;          // pattern bits beyond the longest chain
  localparam real   PERIOD = 40.0;        // 25 MHz shift clock

  // PORTS
  reg          shift_clock = 1'b0;
  reg          scan_en = 1'b1;
  reg          test_mode = 1'b1;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;
  wire [31:0]  egress_data;
  wire         egress_valid;
  wire         egress_sof;
  wire [1:0]   egress_frame;
  wire [79:0]  downlink_out_data;
  wire         downlink_out_valid;
  wire         cfg_in_ready;
  wire [7:0]   cfg_out_data;
  wire         cfg_out_last;
  wire         cfg_out_valid;

  // Both resets stay released and the functional inputs stay low, since shift must not depend
  // on them.
  foix_elx dut (
    .clk_core           (shift_clock),
    .rst_core_n         (1'b1),
    .clk_sc             (shift_clock),
    .rst_sc_n           (1'b1),
    .ingress_data       (128'd0),
    .ingress_valid      (32'd0),
    .egress_data        (egress_data),
    .egress_valid       (egress_valid),
    .egress_sof         (egress_sof),
    .egress_frame       (egress_frame),
    .downlink_in_data   (80'd0),
    .downlink_in_valid  (1'b0),
    .downlink_out_data  (downlink_out_data),
    .downlink_out_valid (downlink_out_valid),
    .cfg_in_data        (8'd0),
    .cfg_in_last        (1'b0),
    .cfg_in_valid       (1'b0),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_last       (cfg_out_last),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (1'b0),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  int seed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = given;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // PATTERN
  // Bit t of chain c is stream[t][c]. A one walks across the chains in the first eight bits and
  // a zero in the next eight, so a swap of two chains or a chain one flop short is always
  // seen. Random bits follow.
  logic [CHAINS-1:0] stream [];
  int                bits;

  initial begin
    #1;
    bits = longest + MARGIN;
    stream = new[bits];
    for (int t = 0; t < bits; t++) begin
      if (t < CHAINS) begin
        stream[t] = CHAINS'(1) << t;
      end else if (t < 2 * CHAINS) begin
        stream[t] = ~(CHAINS'(1) << (t - CHAINS));
      end else begin
        stream[t] = CHAINS'($random(seed));
      end
    end
  end

  // SHIFT
  logic [CHAINS-1:0] expected;
  int                errors [CHAINS];
  int                failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
    end
    #2;
    scan_in = stream[0];

    // After k rising edges the last flop of a chain of length L holds stream[k - L].
    for (int edges = 1; edges < longest + bits; edges++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int t;
        t = edges - length[chain];
        if (t >= 0 && t < bits) begin
          expected = stream[t];
          if (scan_out[chain] !== expected[chain]) begin
            if (errors[chain] < 4) begin
              $display("SCAN chain %0d bit %0d: scan_out is %b, expected %b", chain, t, scan_out[chain], expected[chain]);
            end
            errors[chain]++;
          end
        end
      end
      scan_in = edges < bits ? stream[edges] : '0;
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d bits returned", chain, length[chain], bits);
      end else begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d flops", chain, errors[chain], bits, length[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule

// The cell models come from the kit's Liberty, which gives the clock gate no function. This is
// its function: the enable latch is open while CLK is low.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
