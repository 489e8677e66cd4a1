// Control and link management: registers, descriptor queue and dispatch to the
// ring slices and the recursive-doubling engine, completion records, the edge
// table, abort marks and progress watchdogs, and the control frames on VC 2.
// Everything runs on clk_core except a microsecond time base on clk_aon,
// which reaches the core as a toggling level.
module control_unit
  import ar_pkg::*;
  import control_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clk_aon,
  input  logic                      rst_aon_n,
  input  logic [3:0]                node_id,
  input  logic                      host_reset,

  // register bus
  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [11:0]               reg_addr,
  input  logic [63:0]               reg_wdata,
  output logic                      reg_rvalid,
  output logic [63:0]               reg_rdata,
  output logic                      reg_error,

  // records to the host DMA
  output logic                      evt_valid,
  input  logic                      evt_ready,
  output logic                      evt_ordered,
  output logic                      evt_send,
  output logic [127:0]              evt_data,
  input  logic                      evt_passed,
  input  logic [3:0]                evt_passed_kind,
  input  logic [7:0]                evt_passed_seq,

  // requests to the reset sequencer and the link controllers
  output logic                      core_reset_request,
  output logic [LINKS-1:0]          link_retrain,
  output logic [LINKS-1:0]          link_enable,

  // parts: ring slices 0 to 3, then the recursive-doubling engine
  output logic [PARTS-1:0]          job_valid,
  input  logic [PARTS-1:0]          job_ready,
  output job_t                      job,
  input  logic [PARTS-1:0]          done_valid,
  input  status_e [PARTS-1:0]       done_status,
  input  coll_num_t [PARTS-1:0]     done_coll_seq,
  output logic [PARTS-1:0]          abort_valid,
  output coll_num_t [PARTS-1:0]     abort_coll_seq,
  output status_e [PARTS-1:0]       abort_status,
  output logic                      mark_clear_valid,
  output coll_num_t                 mark_clear_seq,
  input  logic [PARTS-1:0]          digest_mismatch,
  input  logic [PARTS-1:0]          progress,
  input  logic [PARTS-1:0]          head_first_valid,
  input  coll_num_t [PARTS-1:0]     head_first_seq,
  input  logic [PARTS-1:0]          ecc_corrected,
  input  logic [PARTS-1:0]          ecc_uncorrected,
  input  logic                      host_error,

  // error injection into the banks and the recursive-doubling buffer
  output logic [PARTS-1:0]          ecc_inject_request,
  output logic                      ecc_inject_double,
  input  logic [PARTS-1:0]          ecc_inject_taken,

  // link state and counts
  input  logic [LINKS-1:0]          link_up,
  input  logic [LINKS-1:0]          link_miscabled,
  input  logic [LINKS-1:0][3:0]     link_peer,
  input  logic [LINKS-1:0][15:0]    link_crc_errors,
  input  logic [LINKS-1:0][15:0]    link_replays,

  // VC 2 of each link
  output logic [LINKS-1:0]          ctrl_tx_valid,
  input  logic [LINKS-1:0]          ctrl_tx_ready,
  output frame_hdr_t [LINKS-1:0]    ctrl_tx_hdr,
  output logic [LINKS-1:0][63:0]    ctrl_tx_data,
  output logic [LINKS-1:0]          ctrl_tx_last,
  input  logic [LINKS-1:0]          ctrl_rx_valid,
  output logic [LINKS-1:0]          ctrl_rx_ready,
  input  frame_hdr_t [LINKS-1:0]    ctrl_rx_hdr,
  input  logic [LINKS-1:0][63:0]    ctrl_rx_data,
  input  logic [LINKS-1:0]          ctrl_rx_last
);

  logic microsecond_toggle;

  control_timebase u_timebase (
    .clk_aon           (clk_aon),
    .rst_aon_n         (rst_aon_n),
    .microsecond_toggle(microsecond_toggle)
  );

  control_core u_core (
    .clk               (clk),
    .rst_n             (rst_n),
    .microsecond_toggle(microsecond_toggle),
    .node_id           (node_id),
    .host_reset        (host_reset),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rvalid        (reg_rvalid),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .evt_ordered       (evt_ordered),
    .evt_send          (evt_send),
    .evt_data          (evt_data),
    .evt_passed        (evt_passed),
    .evt_passed_kind   (evt_passed_kind),
    .evt_passed_seq    (evt_passed_seq),
    .core_reset_request(core_reset_request),
    .link_retrain      (link_retrain),
    .link_enable       (link_enable),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job               (job),
    .done_valid        (done_valid),
    .done_status       (done_status),
    .done_coll_seq     (done_coll_seq),
    .abort_valid       (abort_valid),
    .abort_coll_seq    (abort_coll_seq),
    .abort_status      (abort_status),
    .mark_clear_valid  (mark_clear_valid),
    .mark_clear_seq    (mark_clear_seq),
    .digest_mismatch   (digest_mismatch),
    .progress          (progress),
    .head_first_valid  (head_first_valid),
    .head_first_seq    (head_first_seq),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrected   (ecc_uncorrected),
    .host_error        (host_error),
    .ecc_inject_request(ecc_inject_request),
    .ecc_inject_double (ecc_inject_double),
    .ecc_inject_taken  (ecc_inject_taken),
    .link_up           (link_up),
    .link_miscabled    (link_miscabled),
    .link_peer         (link_peer),
    .link_crc_errors   (link_crc_errors),
    .link_replays      (link_replays),
    .ctrl_tx_valid     (ctrl_tx_valid),
    .ctrl_tx_ready     (ctrl_tx_ready),
    .ctrl_tx_hdr       (ctrl_tx_hdr),
    .ctrl_tx_data      (ctrl_tx_data),
    .ctrl_tx_last      (ctrl_tx_last),
    .ctrl_rx_valid     (ctrl_rx_valid),
    .ctrl_rx_ready     (ctrl_rx_ready),
    .ctrl_rx_hdr       (ctrl_rx_hdr),
    .ctrl_rx_data      (ctrl_rx_data),
    .ctrl_rx_last      (ctrl_rx_last)
  );

endmodule
