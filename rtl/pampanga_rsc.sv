// Rayleigh-signature correlator: input port, detector, segment ring, lag correlator, peak unit and host ports.
module pampanga_rsc
  import rsc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        CK_CORE,
  input  logic        CK_HOST,
  input  logic        CK_SMP,
  input  logic        RST_CORE_N,
  input  logic        RST_HOST_N,
  input  logic        RST_SMP_N,

  // INPUT PORT (CK_SMP)
  input  logic [31:0] in_bin,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic        in_type,
  input  logic [9:0]  in_index,
  output logic        in_credit,

  // RESULT PORT (CK_HOST)
  output logic [15:0] res_shift,
  output logic [15:0] res_quality,
  output logic [9:0]  res_index,
  output logic        res_valid,
  input  logic        res_ready,

  // REGISTER PORT (CK_HOST)
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic rst_core_n;
  logic rst_host_n;
  logic rst_smp_n;

  rsc_reset_sync u_rst_core (
    .clk       (CK_CORE),
    .rst_in_n  (RST_CORE_N),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  rsc_reset_sync u_rst_host (
    .clk       (CK_HOST),
    .rst_in_n  (RST_HOST_N),
    .test_mode (test_mode),
    .rst_out_n (rst_host_n)
  );

  rsc_reset_sync u_rst_smp (
    .clk       (CK_SMP),
    .rst_in_n  (RST_SMP_N),
    .test_mode (test_mode),
    .rst_out_n (rst_smp_n)
  );

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // INPUT PORT AND FIFO
  logic        table_ready;
  logic        xing_clear;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_type;
  logic        word_first;
  logic        word_last;
  logic        word_bad;
  logic [9:0]  word_index;
  logic        slot_free;
  logic        smp_in_reset;
  logic [15:0] dropped_pairs;
  logic [15:0] protocol_errors;

  rsc_input_port u_input (
    .clk_smp         (CK_SMP),
    .rst_smp_n       (rst_smp_n),
    .clk_core        (CK_CORE),
    .rst_core_n      (rst_core_n),
    .in_bin          (in_bin),
    .in_valid        (in_valid),
    .in_last         (in_last),
    .in_type         (in_type),
    .in_index        (in_index),
    .in_credit       (in_credit),
    .xing_clear      (xing_clear),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_type       (word_type),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_bad        (word_bad),
    .word_index      (word_index),
    .slot_free       (slot_free),
    .table_ready     (table_ready),
    .smp_in_reset    (smp_in_reset),
    .dropped_pairs   (dropped_pairs),
    .protocol_errors (protocol_errors)
  );

  // DETECTOR
  logic        amp_valid;
  logic [31:0] amp_data;
  logic        amp_type;
  logic        amp_first;
  logic        amp_last;
  logic        amp_bad;
  logic [9:0]  amp_index;
  logic [39:0] amp_energy;

  rsc_detector u_detector (
    .clk        (CK_CORE),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .xing_clear (xing_clear),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_type  (word_type),
    .word_first (word_first),
    .word_last  (word_last),
    .word_bad   (word_bad),
    .word_index (word_index),
    .amp_valid  (amp_valid),
    .amp_data   (amp_data),
    .amp_type   (amp_type),
    .amp_first  (amp_first),
    .amp_last   (amp_last),
    .amp_bad    (amp_bad),
    .amp_index  (amp_index),
    .amp_energy (amp_energy)
  );

  // SEGMENT BUFFER
  logic        bad_pair;
  logic [3:0]  occupied;
  logic        pair_valid;
  logic [3:0]  pair_slot;
  logic [9:0]  pair_index;
  logic [39:0] pair_eref;
  logic [39:0] pair_emeas;
  logic        pair_take;
  logic        slot_release;
  logic [3:0]  release_slot;
  logic        ref_rd_en;
  logic [3:0]  ref_rd_slot;
  logic [6:0]  ref_rd_word;
  logic [31:0] ref_rd_data;
  logic        meas_rd_en;
  logic [3:0]  meas_rd_slot;
  logic [6:0]  meas_rd_word;
  logic [31:0] meas_rd_data;

  rsc_segment_buffer u_segbuf (
    .clk          (CK_CORE),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .xing_clear   (xing_clear),
    .table_ready  (table_ready),
    .amp_valid    (amp_valid),
    .amp_data     (amp_data),
    .amp_type     (amp_type),
    .amp_first    (amp_first),
    .amp_last     (amp_last),
    .amp_bad      (amp_bad),
    .amp_index    (amp_index),
    .amp_energy   (amp_energy),
    .slot_free    (slot_free),
    .bad_pair     (bad_pair),
    .occupied     (occupied),
    .pair_valid   (pair_valid),
    .pair_slot    (pair_slot),
    .pair_index   (pair_index),
    .pair_eref    (pair_eref),
    .pair_emeas   (pair_emeas),
    .pair_take    (pair_take),
    .slot_release (slot_release),
    .release_slot (release_slot),
    .ref_rd_en    (ref_rd_en),
    .ref_rd_slot  (ref_rd_slot),
    .ref_rd_word  (ref_rd_word),
    .ref_rd_data  (ref_rd_data),
    .meas_rd_en   (meas_rd_en),
    .meas_rd_slot (meas_rd_slot),
    .meas_rd_word (meas_rd_word),
    .meas_rd_data (meas_rd_data)
  );

  // LAG CORRELATOR
  logic              cfg_enable;
  logic              cfg_centre_previous;
  logic              correlator_busy;
  logic              centre_req;
  logic [9:0]        centre_index;
  logic              centre_valid;
  logic signed [7:0] centre;
  logic              peak_ready;
  logic              pair_start;
  logic [9:0]        start_index;
  logic [39:0]       start_eref;
  logic [39:0]       start_emeas;
  logic signed [7:0] start_centre;
  logic              lag_valid;
  logic [5:0]        lag_number;
  logic [39:0]       lag_sum;

  rsc_lag_correlator u_correlator (
    .clk          (CK_CORE),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .table_ready  (table_ready),
    .cfg_enable   (cfg_enable),
    .busy         (correlator_busy),
    .pair_valid   (pair_valid),
    .pair_slot    (pair_slot),
    .pair_index   (pair_index),
    .pair_eref    (pair_eref),
    .pair_emeas   (pair_emeas),
    .pair_take    (pair_take),
    .slot_release (slot_release),
    .release_slot (release_slot),
    .ref_rd_en    (ref_rd_en),
    .ref_rd_slot  (ref_rd_slot),
    .ref_rd_word  (ref_rd_word),
    .ref_rd_data  (ref_rd_data),
    .meas_rd_en   (meas_rd_en),
    .meas_rd_slot (meas_rd_slot),
    .meas_rd_word (meas_rd_word),
    .meas_rd_data (meas_rd_data),
    .centre_req   (centre_req),
    .centre_index (centre_index),
    .centre_valid (centre_valid),
    .centre       (centre),
    .peak_ready   (peak_ready),
    .pair_start   (pair_start),
    .start_index  (start_index),
    .start_eref   (start_eref),
    .start_emeas  (start_emeas),
    .start_centre (start_centre),
    .lag_valid    (lag_valid),
    .lag_number   (lag_number),
    .lag_sum      (lag_sum)
  );

  // PEAK UNIT AND SHIFT TABLE
  logic        result_valid;
  logic        result_ready;
  logic [15:0] result_shift;
  logic [15:0] result_quality;
  logic [9:0]  result_index;
  logic        dark_pair;
  logic        tbl_req;
  logic        tbl_write;
  logic [9:0]  tbl_index;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;

  rsc_peak_unit u_peak (
    .clk                 (CK_CORE),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .cfg_centre_previous (cfg_centre_previous),
    .table_ready         (table_ready),
    .centre_req          (centre_req),
    .centre_index        (centre_index),
    .centre_valid        (centre_valid),
    .centre              (centre),
    .peak_ready          (peak_ready),
    .pair_start          (pair_start),
    .start_index         (start_index),
    .start_eref          (start_eref),
    .start_emeas         (start_emeas),
    .start_centre        (start_centre),
    .lag_valid           (lag_valid),
    .lag_number          (lag_number),
    .lag_sum             (lag_sum),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_shift        (result_shift),
    .result_quality      (result_quality),
    .result_index        (result_index),
    .dark_pair           (dark_pair),
    .tbl_req             (tbl_req),
    .tbl_write           (tbl_write),
    .tbl_index           (tbl_index),
    .tbl_wdata           (tbl_wdata),
    .tbl_ack             (tbl_ack),
    .tbl_rdata           (tbl_rdata)
  );

  // RESULT PORT
  logic [2:0] queue_count;
  logic       result_made;

  assign result_made = result_valid & result_ready;

  rsc_result_port u_result (
    .clk_core       (CK_CORE),
    .rst_core_n     (rst_core_n),
    .clk_host       (CK_HOST),
    .rst_host_n     (rst_host_n),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_shift   (result_shift),
    .result_quality (result_quality),
    .result_index   (result_index),
    .queue_count    (queue_count),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_shift      (res_shift),
    .res_quality    (res_quality),
    .res_index      (res_index)
  );

  // REGISTER PORT
  rsc_register_port #(
    .LANES (LANES)
  ) u_regs (
    .clk_host            (CK_HOST),
    .rst_host_n          (rst_host_n),
    .clk_core            (CK_CORE),
    .rst_core_n          (rst_core_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .cfg_enable          (cfg_enable),
    .cfg_centre_previous (cfg_centre_previous),
    .table_ready         (table_ready),
    .occupied            (occupied),
    .correlator_busy     (correlator_busy),
    .smp_in_reset        (smp_in_reset),
    .queue_count         (queue_count),
    .result_made         (result_made),
    .bad_pair            (bad_pair),
    .dark_pair           (dark_pair),
    .dropped_pairs       (dropped_pairs),
    .protocol_errors     (protocol_errors),
    .tbl_req             (tbl_req),
    .tbl_write           (tbl_write),
    .tbl_index           (tbl_index),
    .tbl_wdata           (tbl_wdata),
    .tbl_ack             (tbl_ack),
    .tbl_rdata           (tbl_rdata)
  );

endmodule
