`timescale 1ns / 1ps

module xcheck_tb;

  // PORTS
  reg          clk_core = 1'b0;
  reg          clk_sc = 1'b0;
  reg          rst_core_n = 1'b1;
  reg          rst_sc_n = 1'b1;
  reg  [127:0] ingress_data = 128'd0;
  reg  [31:0]  ingress_valid = 32'd0;
  wire [31:0]  egress_data;
  wire         egress_valid;
  wire         egress_sof;
  wire [1:0]   egress_frame;
  reg  [79:0]  downlink_in_data = 80'd0;
  reg          downlink_in_valid = 1'b0;
  wire [79:0]  downlink_out_data;
  wire         downlink_out_valid;
  reg  [7:0]   cfg_in_data = 8'd0;
  reg          cfg_in_last = 1'b0;
  reg          cfg_in_valid = 1'b0;
  wire         cfg_in_ready;
  wire [7:0]   cfg_out_data;
  wire         cfg_out_last;
  wire         cfg_out_valid;
  reg          cfg_out_ready = 1'b1;
  wire [7:0]   scan_out;

  foix_elx dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_sc             (clk_sc),
    .rst_sc_n           (rst_sc_n),
    .ingress_data       (ingress_data),
    .ingress_valid      (ingress_valid),
    .egress_data        (egress_data),
    .egress_valid       (egress_valid),
    .egress_sof         (egress_sof),
    .egress_frame       (egress_frame),
    .downlink_in_data   (downlink_in_data),
    .downlink_in_valid  (downlink_in_valid),
    .downlink_out_data  (downlink_out_data),
    .downlink_out_valid (downlink_out_valid),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_last        (cfg_in_last),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_last       (cfg_out_last),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // CLOCKS
  always #3.571 clk_core = ~clk_core;

  initial begin
    #4.3;
    forever #12.5 clk_sc = ~clk_sc;
  end

  // X AND Z CHECKS
  // Checks start once each reset has been low for four cycles of its clock, and never stop.
  integer failures = 0;
  integer core_low_edges = 0;
  integer sc_low_edges = 0;
  reg     core_checking = 1'b0;
  reg     sc_checking = 1'b0;
  integer running_edges = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) core_low_edges = core_low_edges + 1;
    if (core_low_edges >= 4) core_checking = 1'b1;
    if (egress_valid === 1'b1) running_edges = running_edges + 1;
    if (core_checking && ^{egress_valid, egress_sof, downlink_out_valid} === 1'bx) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("XCHECK FAIL at %0t: egress_valid %b egress_sof %b downlink_out_valid %b",
                 $realtime, egress_valid, egress_sof, downlink_out_valid);
    end
  end

  always @(posedge clk_sc) begin
    if (!rst_sc_n) sc_low_edges = sc_low_edges + 1;
    if (sc_low_edges >= 4 && core_checking) sc_checking = 1'b1;
    if (sc_checking && ^{cfg_in_ready, cfg_out_valid, cfg_out_last} === 1'bx) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("XCHECK FAIL at %0t: cfg_in_ready %b cfg_out_valid %b cfg_out_last %b",
                 $realtime, cfg_in_ready, cfg_out_valid, cfg_out_last);
    end
  end

  // TRAFFIC
  always @(posedge clk_core) begin
    #1.5;
    ingress_data = {$random, $random, $random, $random};
    ingress_valid = $random | $random;
    downlink_in_data = {$random, $random, $random};
    downlink_in_valid = $random;
  end

  always @(posedge clk_sc) begin
    #2.0;
    cfg_out_ready = ($random % 4) != 0;
  end

  // CONFIGURATION PACKETS
  task send_byte(input [7:0] data, input last);
    integer cycles;
    begin
      @(negedge clk_sc);
      cfg_in_data = data;
      cfg_in_last = last;
      cfg_in_valid = 1'b1;
      cycles = 0;
      @(posedge clk_sc);
      while (cfg_in_ready !== 1'b1 && cycles < 200) begin
        cycles = cycles + 1;
        @(posedge clk_sc);
      end
      #2.0;
      cfg_in_valid = 1'b0;
      cfg_in_last = 1'b0;
    end
  endtask

  task send_table_write(input [3:0] macro, input [7:0] address);
    integer k;
    begin
      send_byte({4'd1, macro}, 1'b0);
      send_byte(address, 1'b0);
      for (k = 0; k < 8; k = k + 1) send_byte($random, k == 7);
    end
  endtask

  // The first packet after a reset is discarded, so a STATUS read goes first.
  task commit(input load);
    integer w, m;
    begin
      send_byte(8'h60, 1'b0);
      send_byte(8'h00, 1'b1);
      if (load)
        for (w = 0; w < 8; w = w + 1)
          for (m = 0; m < 4; m = m + 1)
            send_table_write(m, w);
      send_byte(8'h40, 1'b1);
    end
  endtask

  task pulse(input core, input sc);
    begin
      #3.1;
      if (core) rst_core_n = 1'b0;
      if (sc) rst_sc_n = 1'b0;
      #210;
      if (core) rst_core_n = 1'b1;
      if (sc) rst_sc_n = 1'b1;
    end
  endtask

  initial begin
    #100000;
    $display("XCHECK FAIL: watchdog expired with %0d failing edges", failures);
    $finish;
  end

  // SEQUENCE
  initial begin
    #1.0;
    rst_core_n = 1'b0;
    rst_sc_n = 1'b0;
    #300;
    rst_sc_n = 1'b1;
    #21.7;
    rst_core_n = 1'b1;
    commit(1'b1);
    repeat (300) @(posedge clk_core);
    pulse(1'b1, 1'b0);
    commit(1'b0);
    repeat (300) @(posedge clk_core);
    pulse(1'b0, 1'b1);
    commit(1'b0);
    repeat (300) @(posedge clk_core);
    pulse(1'b1, 1'b1);
    commit(1'b0);
    repeat (300) @(posedge clk_core);
    if (!core_checking || !sc_checking) begin
      $display("XCHECK FAIL: checks never started");
      failures = failures + 1;
    end
    if (running_edges == 0) begin
      $display("XCHECK FAIL: egress_valid never rose, so the running state was not checked");
      failures = failures + 1;
    end
    if (failures != 0) $display("XCHECK FAIL: %0d edges with X or Z on a control output", failures);
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
