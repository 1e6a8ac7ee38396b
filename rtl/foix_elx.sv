// Foix-ELX uplink e-link port group crossbar.
module foix_elx #(
  parameter int SLOTS = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_sc,
  input  logic         rst_sc_n,
  input  logic [127:0] ingress_data,
  input  logic [31:0]  ingress_valid,
  output logic [31:0]  egress_data,
  output logic         egress_valid,
  output logic         egress_sof,
  output logic [1:0]   egress_frame,
  input  logic [79:0]  downlink_in_data,
  input  logic         downlink_in_valid,
  output logic [79:0]  downlink_out_data,
  output logic         downlink_out_valid,
  input  logic [7:0]   cfg_in_data,
  input  logic         cfg_in_last,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [7:0]   cfg_out_data,
  output logic         cfg_out_last,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,            // connected when the chains are inserted
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic                 core_rst_n;
  logic                 cfg_rst_n;
  logic                 sc_rst_n;
  logic                 core_clear_sync;
  logic                 core_clear;
  logic                 cfg_clear_sync;
  logic                 cfg_clear;

  logic [2:0]           slot;
  logic                 first_word;
  logic [2:0]           table_word;
  logic [2:0]           table_set_copy;
  logic [2:0][2:0]      table_mapping_copy;
  logic [2:0]           ecc_set_next_copy;
  logic                 set_differ;
  logic [2:0][1:0]      read_frame_copy;
  logic [2:0]           read_valid_copy;
  logic [15:0]          mode_active;
  logic [15:0]          mode_next;
  logic                 active_set;
  logic [2:0]           active_mapping;
  logic                 pending;
  logic                 running;
  logic                 commit_busy;
  logic                 disagreement;
  logic                 commit_request;
  logic [2:0]           commit_mapping;
  logic                 status_read;

  logic [31:0]          nibble;
  logic [32*SLOTS-1:0]  read_bits;
  logic [255:0]         corrected_select;
  logic [4:0][63:0]     capture_a;
  logic [4:0][63:0]     capture_b;
  logic [7:0]           readback_a;
  logic [7:0]           readback_b;
  logic                 table_request;
  logic                 table_write;
  logic [4:0]           table_macro;
  logic [5:0]           table_address;
  logic [4:0][63:0]     pair_data;
  logic [4:0][7:0]      pair_byte_mask;
  logic [2:0]           readback_macro;
  logic [2:0]           readback_byte;

  assign scan_out = 8'd0;

  // RESETS
  // The core datapath takes rst_core_n with asynchronous assertion. The controller, the modes
  // and the clk_core side of the configuration path take a synchronous clear instead, because
  // they feed the macro pins and the table write registers, so a reset can cut no write or commit.
  assign cfg_rst_n = rst_core_n & rst_sc_n;

  reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_reset_cfg_sc (
    .clk        (clk_sc),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (sc_rst_n)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_core_clear (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (~rst_core_n),
    .q     (core_clear_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_cfg_clear (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (~cfg_rst_n),
    .q     (cfg_clear_sync)
  );

  assign core_clear = test_mode ? ~rst_core_n : core_clear_sync;
  assign cfg_clear = test_mode ? ~cfg_rst_n : cfg_clear_sync;

  // FRAME CONTROLLER
  frame_ctrl #(
    .SLOTS (SLOTS)
  ) u_ctrl (
    .clk                (clk_core),
    .clear              (core_clear),
    .commit_request     (commit_request),
    .commit_mapping     (commit_mapping),
    .mode_next          (mode_next),
    .status_read        (status_read),
    .set_differ         (set_differ),
    .slot               (slot),
    .first_word         (first_word),
    .table_word         (table_word),
    .table_set_copy     (table_set_copy),
    .table_mapping_copy (table_mapping_copy),
    .ecc_set_next_copy  (ecc_set_next_copy),
    .read_frame_copy    (read_frame_copy),
    .read_valid_copy    (read_valid_copy),
    .mode_active        (mode_active),
    .active_set         (active_set),
    .active_mapping     (active_mapping),
    .pending            (pending),
    .running            (running),
    .commit_busy        (commit_busy),
    .disagreement       (disagreement)
  );

  // INGRESS AND STAGING
  gearbox u_gearbox (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .ingress_data  (ingress_data),
    .ingress_valid (ingress_valid),
    .mode          (mode_active),
    .nibble        (nibble)
  );

  staging #(
    .SLOTS (SLOTS)
  ) u_staging (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .slot      (slot),
    .nibble    (nibble),
    .read_bits (read_bits)
  );

  // TABLES
  table_set #(
    .SET (1'b0)
  ) u_table_a (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .core_clear      (core_clear),
    .cfg_clear       (cfg_clear),
    .set_copy        (table_set_copy),
    .mapping_copy    (table_mapping_copy),
    .word            (table_word),
    .request         (table_request),
    .write           (table_write),
    .macro_enable    (table_macro),
    .address         (table_address),
    .write_data      (pair_data),
    .byte_mask       (pair_byte_mask),
    .readback_macro  (readback_macro),
    .readback_byte   (readback_byte),
    .capture         (capture_a),
    .readback        (readback_a)
  );

  table_set #(
    .SET (1'b1)
  ) u_table_b (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .core_clear      (core_clear),
    .cfg_clear       (cfg_clear),
    .set_copy        (table_set_copy),
    .mapping_copy    (table_mapping_copy),
    .word            (table_word),
    .request         (table_request),
    .write           (table_write),
    .macro_enable    (table_macro),
    .address         (table_address),
    .write_data      (pair_data),
    .byte_mask       (pair_byte_mask),
    .readback_macro  (readback_macro),
    .readback_byte   (readback_byte),
    .capture         (capture_b),
    .readback        (readback_b)
  );

  table_ecc u_ecc (
    .clk              (clk_core),
    .set_next_copy    (ecc_set_next_copy),
    .capture_a        (capture_a),
    .capture_b        (capture_b),
    .corrected_select (corrected_select),
    .set_differ       (set_differ)
  );

  // CROSSBAR AND EGRESS
  xbar #(
    .SLOTS (SLOTS)
  ) u_xbar (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .read_bits        (read_bits),
    .corrected_select (corrected_select),
    .first_word       (first_word),
    .read_valid_copy  (read_valid_copy),
    .read_frame_copy  (read_frame_copy),
    .egress_data      (egress_data),
    .egress_valid     (egress_valid),
    .egress_sof       (egress_sof),
    .egress_frame     (egress_frame)
  );

  // CONFIGURATION
  cfg #(
    .SLOTS (SLOTS)
  ) u_cfg (
    .clk_core        (clk_core),
    .clk_sc          (clk_sc),
    .sc_rst_n        (sc_rst_n),
    .cfg_clear       (cfg_clear),
    .core_clear      (core_clear),
    .scan_en         (scan_en),
    .in_data         (cfg_in_data),
    .in_last         (cfg_in_last),
    .in_valid        (cfg_in_valid),
    .in_ready        (cfg_in_ready),
    .out_data        (cfg_out_data),
    .out_last        (cfg_out_last),
    .out_valid       (cfg_out_valid),
    .out_ready       (cfg_out_ready),
    .table_set_copy  (table_set_copy),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_macro     (table_macro),
    .table_address   (table_address),
    .pair_data       (pair_data),
    .pair_byte_mask  (pair_byte_mask),
    .readback_macro  (readback_macro),
    .readback_byte   (readback_byte),
    .readback_a      (readback_a),
    .readback_b      (readback_b),
    .commit_request  (commit_request),
    .commit_mapping  (commit_mapping),
    .mode_next       (mode_next),
    .status_read     (status_read),
    .commit_busy     (commit_busy),
    .active_set      (active_set),
    .active_mapping  (active_mapping),
    .pending         (pending),
    .running         (running),
    .disagreement    (disagreement),
    .mode_active     (mode_active)
  );

  // DOWNLINK
  downlink_pipe u_downlink (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_data   (downlink_in_data),
    .in_valid  (downlink_in_valid),
    .out_data  (downlink_out_data),
    .out_valid (downlink_out_valid)
  );

endmodule
