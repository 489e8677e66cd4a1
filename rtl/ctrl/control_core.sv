// The clk_core side of the control unit: registers, descriptor queue and
// dispatch to the ring slices and the recursive-doubling engine, completion
// records, the edge table, abort marks and progress watchdogs, and the control
// frames on VC 2. Microseconds arrive from clk_aon as a toggling level.
module control_core
  import ar_pkg::*;
  import control_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      microsecond_toggle,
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

  // Time

  logic              toggle_core;
  logic              toggle_seen;
  logic              us_tick;
  logic [TIME_W-1:0] now;

  sync_2ff u_tick_sync (.clk(clk), .rst_n(rst_n), .d(microsecond_toggle), .q(toggle_core));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      us_tick     <= 1'b0;
      now         <= '0;
    end else begin
      toggle_seen <= toggle_core;
      us_tick     <= toggle_core != toggle_seen;
      now         <= now + 1'b1;
    end

  // Registers

  logic        counter_request;
  logic [4:0]  counter_index;
  logic        counter_done;
  logic [31:0] counter_value;
  logic        clear_counters;
  logic        write_miss;
  logic        completion_push;
  logic [13:0] threshold;
  logic [19:0] watchdog_us;
  logic        post_start;
  logic [63:0] post_word;
  logic [63:0] desc_src;
  logic [63:0] desc_dst;
  logic [63:0] desc_len;
  logic        post_done;
  logic        post_dropped;
  logic [4:0]  free;
  logic        completion_pop;
  logic [63:0] completion_word;
  logic [63:0] completion_time;
  logic [3:0]  read_pair;
  edge_t [1:0] read_entries;
  logic [3:0]  send_pair;
  edge_t [1:0] send_entries;
  logic [3:0]  rings_up;
  logic        all_up;
  logic [LINKS-1:0] table_link_up;

  control_registers u_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .host_reset        (host_reset),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rvalid        (reg_rvalid),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .node_id           (node_id),
    .link_up           (table_link_up),
    .link_miscabled    (link_miscabled),
    .rings_up          (rings_up),
    .all_up            (all_up),
    .read_pair         (read_pair),
    .read_entries      (read_entries),
    .counter_request   (counter_request),
    .counter_index     (counter_index),
    .counter_done      (counter_done),
    .counter_value     (counter_value),
    .clear_counters    (clear_counters),
    .write_miss        (write_miss),
    .core_reset_request(core_reset_request),
    .link_retrain      (link_retrain),
    .link_enable       (link_enable),
    .completion_push   (completion_push),
    .threshold         (threshold),
    .watchdog_us       (watchdog_us),
    .ecc_inject_request(ecc_inject_request),
    .ecc_inject_double (ecc_inject_double),
    .ecc_inject_taken  (ecc_inject_taken),
    .post_start        (post_start),
    .post_word         (post_word),
    .desc_src          (desc_src),
    .desc_dst          (desc_dst),
    .desc_len          (desc_len),
    .post_done         (post_done),
    .post_dropped_set  (post_dropped),
    .free              (free),
    .completion_pop    (completion_pop),
    .completion_word   (completion_word),
    .completion_time   (completion_time)
  );

  control_counters u_counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear_counters),
    .crc_counts     (link_crc_errors),
    .replay_counts  (link_replays),
    .link_up        (link_up),
    .ecc_corrected  (ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .host_errors    ({write_miss, host_error}),
    .read_request   (counter_request),
    .read_index     (counter_index),
    .read_done      (counter_done),
    .read_value     (counter_value)
  );

  // Posts

  logic        check_start;
  logic [7:0]  check_seq;
  logic        check_done;
  logic        check_in_use;
  logic        post_valid;
  logic        post_ready;
  logic        post_run;
  logic        post_flood;
  descriptor_t post_descriptor;
  logic        reserve;
  logic        invalid_valid;
  logic        invalid_ready;
  logic        invalid_room;
  logic [RECORD_W-1:0] invalid_word;

  control_post u_post (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_reset     (host_reset),
    .start          (post_start),
    .word           (post_word),
    .source         (desc_src),
    .target         (desc_dst),
    .length         (desc_len),
    .threshold      (threshold),
    .now            (now),
    .free           (free),
    .check_start    (check_start),
    .check_seq      (check_seq),
    .check_done     (check_done),
    .check_in_use   (check_in_use),
    .post_valid     (post_valid),
    .post_ready     (post_ready),
    .post_run       (post_run),
    .post_flood     (post_flood),
    .post_descriptor(post_descriptor),
    .reserve        (reserve),
    .invalid_valid  (invalid_valid),
    .invalid_ready  (invalid_ready),
    .invalid_room   (invalid_room),
    .invalid_word   (invalid_word),
    .dropped        (post_dropped),
    .done           (post_done)
  );

  // Dispatch

  logic              event_valid;
  logic              event_ready;
  abort_t            event_in;
  logic [1:0]        event_link;
  logic              send_valid;
  abort_t            send_event;
  logic [LINKS-1:0]  send_links;
  logic [LINKS-1:0]  abort_room;
  logic [PARTS-1:0]  down_parts;
  logic              completion_valid;
  logic [RECORD_W-1:0] completion_record;
  logic [TIME_W-1:0] completion_elapsed;
  logic              completion_ordered;
  logic              note_valid;
  logic              note_ready;
  logic [RECORD_W-1:0] note_word;
  logic [TIME_W-1:0] note_elapsed;
  logic              count_in_valid;
  logic [1:0]        count_in_link;
  count_info_t       count_in;
  logic              exchange_tick;
  count_info_t       count_out;
  logic              count_request;

  control_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (rst_n),
    .host_reset         (host_reset),
    .us_tick            (us_tick),
    .node_id            (node_id),
    .watchdog_us        (watchdog_us),
    .rings_up           (rings_up),
    .all_up             (all_up),
    .link_up            (link_up),
    .now                (now),
    .post_valid         (post_valid),
    .post_ready         (post_ready),
    .post_run           (post_run),
    .post_flood         (post_flood),
    .post_descriptor    (post_descriptor),
    .check_start        (check_start),
    .check_seq          (check_seq),
    .check_done         (check_done),
    .check_in_use       (check_in_use),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job                (job),
    .done_valid         (done_valid),
    .done_status        (done_status),
    .done_coll_seq      (done_coll_seq),
    .abort_valid        (abort_valid),
    .abort_coll_seq     (abort_coll_seq),
    .abort_status       (abort_status),
    .mark_clear_valid   (mark_clear_valid),
    .mark_clear_seq     (mark_clear_seq),
    .digest_mismatch    (digest_mismatch),
    .progress           (progress),
    .head_first_valid   (head_first_valid),
    .head_first_seq     (head_first_seq),
    .down_parts         (down_parts),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_in           (event_in),
    .event_link         (event_link),
    .send_valid         (send_valid),
    .send_event         (send_event),
    .send_links         (send_links),
    .abort_room         (abort_room),
    .completion_valid   (completion_valid),
    .completion_word    (completion_record),
    .completion_elapsed (completion_elapsed),
    .completion_ordered (completion_ordered),
    .note_valid         (note_valid),
    .note_ready         (note_ready),
    .note_word          (note_word),
    .note_elapsed       (note_elapsed),
    .count_in_valid     (count_in_valid),
    .count_in_link      (count_in_link),
    .count_in           (count_in),
    .exchange_tick      (exchange_tick),
    .count_out          (count_out),
    .count_request      (count_request)
  );

  // Records

  control_records u_records (
    .clk               (clk),
    .rst_n             (rst_n),
    .host_reset        (host_reset),
    .completion_push   (completion_push),
    .completion_valid  (completion_valid),
    .completion_word   (completion_record),
    .completion_elapsed(completion_elapsed),
    .completion_ordered(completion_ordered),
    .invalid_valid     (invalid_valid),
    .invalid_ready     (invalid_ready),
    .invalid_room      (invalid_room),
    .invalid_word      (invalid_word),
    .note_valid        (note_valid),
    .note_ready        (note_ready),
    .note_word         (note_word),
    .note_elapsed      (note_elapsed),
    .link_up           (link_up),
    .link_miscabled    (link_miscabled),
    .link_peer         (link_peer),
    .reserve           (reserve),
    .free              (free),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .evt_ordered       (evt_ordered),
    .evt_send          (evt_send),
    .evt_data          (evt_data),
    .evt_passed        (evt_passed),
    .evt_passed_kind   (evt_passed_kind),
    .evt_passed_seq    (evt_passed_seq),
    .pop               (completion_pop),
    .pop_word          (completion_word),
    .completion_time   (completion_time)
  );

  // Edge table and control frames

  logic              merge_valid;
  logic              merge_ready;
  logic [4:0]        merge_edge;
  edge_t             merge_entry;
  logic [1:0]        merge_link;
  logic              flood_valid;
  logic [4:0]        flood_edge;
  logic [LINKS-1:0]  flood_links;

  control_edge_table u_edge_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .node_id     (node_id),
    .link_up     (link_up),
    .merge_valid (merge_valid),
    .merge_ready (merge_ready),
    .merge_edge  (merge_edge),
    .merge_entry (merge_entry),
    .merge_link  (merge_link),
    .send_pair   (send_pair),
    .send_entries(send_entries),
    .read_pair   (read_pair),
    .read_entries(read_entries),
    .rings_up    (rings_up),
    .table_link_up(table_link_up),
    .all_up      (all_up),
    .flood_valid (flood_valid),
    .flood_edge  (flood_edge),
    .flood_links (flood_links),
    .down_parts  (down_parts)
  );

  control_links u_links (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_up     (link_up),
    .us_tick     (us_tick),
    .send_pair   (send_pair),
    .send_entries(send_entries),
    .flood_valid (flood_valid),
    .flood_edge  (flood_edge),
    .flood_links (flood_links),
    .send_valid  (send_valid),
    .send_event  (send_event),
    .send_links  (send_links),
    .abort_room  (abort_room),
    .merge_valid (merge_valid),
    .merge_ready (merge_ready),
    .merge_edge  (merge_edge),
    .merge_entry (merge_entry),
    .merge_link  (merge_link),
    .event_valid (event_valid),
    .event_ready (event_ready),
    .event_out   (event_in),
    .event_link  (event_link),
    .count_out   (count_out),
    .count_request(count_request),
    .count_in_valid(count_in_valid),
    .count_in_link(count_in_link),
    .count_in    (count_in),
    .exchange_tick(exchange_tick),
    .tx_valid    (ctrl_tx_valid),
    .tx_ready    (ctrl_tx_ready),
    .tx_hdr      (ctrl_tx_hdr),
    .tx_data     (ctrl_tx_data),
    .tx_last     (ctrl_tx_last),
    .rx_valid    (ctrl_rx_valid),
    .rx_ready    (ctrl_rx_ready),
    .rx_hdr      (ctrl_rx_hdr),
    .rx_data     (ctrl_rx_data),
    .rx_last     (ctrl_rx_last)
  );

endmodule
