// Control frames on VC 2 of the four links. Each link keeps what it still has
// to send: queued abort events, edges marked by the table and whole table
// parts (after training and every millisecond). One shared sender fills the
// links' one-beat output registers in turn, aborts first. It is a pipeline that
// picks a link, reads the table entries the link needs and loads the link, so
// up to three links are served at once. Each link receives a beat a cycle.
// Table parts go straight into a copy of the neighbour's table, which a scan
// merges behind the edge updates, so an update or abort event never waits
// behind table entries. Every table part header also carries the sender's
// post count state, which is handed to dispatch as the part arrives.
module control_links
  import ar_pkg::*;
  import control_pkg::*;
#(
  parameter int EXCHANGE_US = 1000,
  parameter int ABORT_DEPTH = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [LINKS-1:0]             link_up,
  input  logic                         us_tick,

  // table read port
  output logic [3:0]                   send_pair,
  input  edge_t [1:0]                  send_entries,

  // changed entries from the table
  input  logic                         flood_valid,
  input  logic [4:0]                   flood_edge,
  input  logic [LINKS-1:0]             flood_links,

  // abort events to send, each to the live links among send_links
  input  logic                         send_valid,
  input  abort_t                       send_event,
  input  logic [LINKS-1:0]             send_links,
  output logic [LINKS-1:0]             abort_room,

  // post count state, sent in every table part and taken from received ones.
  // Each link marks its own answers.
  /* verilator lint_off UNUSEDSIGNAL */
  input  count_info_t                  count_out,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         count_request,
  output logic                         count_in_valid,
  output logic [1:0]                   count_in_link,
  output count_info_t                  count_in,
  output logic                         exchange_tick,

  // received entries and events
  output logic                         merge_valid,
  input  logic                         merge_ready,
  output logic [4:0]                   merge_edge,
  output edge_t                        merge_entry,
  output logic [1:0]                   merge_link,
  output logic                         event_valid,
  input  logic                         event_ready,
  output abort_t                       event_out,
  output logic [1:0]                   event_link,

  // VC 2 of each link
  output logic [LINKS-1:0]             tx_valid,
  input  logic [LINKS-1:0]             tx_ready,
  output frame_hdr_t [LINKS-1:0]       tx_hdr,
  output logic [LINKS-1:0][63:0]       tx_data,
  output logic [LINKS-1:0]             tx_last,
  input  logic [LINKS-1:0]             rx_valid,
  output logic [LINKS-1:0]             rx_ready,
  input  frame_hdr_t [LINKS-1:0]       rx_hdr,
  input  logic [LINKS-1:0][63:0]       rx_data,
  input  logic [LINKS-1:0]             rx_last
);

  localparam int ABORT_W = $bits(abort_t);

  function automatic logic [1:0] next_link(input logic [LINKS-1:0] request, input logic [1:0] from);
    logic [1:0] pick;
    pick = from;
    for (int i = LINKS - 1; i >= 0; i--)
      if (request[2'(from + 2'(i))]) pick = 2'(from + 2'(i));
    return pick;
  endfunction

  // Table exchange period

  logic [$clog2(EXCHANGE_US)-1:0] period;
  logic                           exchange;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      period   <= '0;
      exchange <= 1'b0;
    end else begin
      exchange <= 1'b0;
      if (us_tick) begin
        if (period == $bits(period)'(EXCHANGE_US - 1)) begin
          period   <= '0;
          exchange <= 1'b1;
        end else begin
          period <= period + 1'b1;
        end
      end
    end

  assign exchange_tick = exchange;

  // Work waiting on each link

  logic [LINKS-1:0]              was_up;
  logic [LINKS-1:0][3:0]         table_pending;
  logic [LINKS-1:0]              abort_empty;
  logic [LINKS-1:0]              abort_full;
  abort_t [LINKS-1:0]            abort_head;
  logic [LINKS-1:0]              abort_pop;
  logic [LINKS-1:0]              part_request;
  logic [LINKS-1:0]              answer_pending;

  for (genvar d = 0; d < LINKS; d++) begin : g_aborts
    fifo_small #(.WIDTH(ABORT_W), .DEPTH(ABORT_DEPTH)) u_aborts (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (!link_up[d]),
      .push     (send_valid && send_links[d] && link_up[d]),
      .push_data(send_event),
      .pop      (abort_pop[d]),
      .head     (abort_head[d]),
      .empty    (abort_empty[d]),
      .full     (abort_full[d]),
      .count    ()
    );
  end

  assign abort_room = ~abort_full;

  // Output register of each link, one beat

  logic [LINKS-1:0]              out_valid;
  logic [LINKS-1:0][3:0]         out_step;
  logic [LINKS-1:0]              out_table;
  logic [LINKS-1:0][7:0]         out_seq;
  logic [LINKS-1:0][4:0]         out_seq_high;
  logic [LINKS-1:0]              out_phase;
  logic [LINKS-1:0][5:0]         out_frame;
  logic [LINKS-1:0][15:0]        out_aux;
  edge_t [LINKS-1:0][1:0]        out_entries;
  logic [LINKS-1:0][1:0]         out_beat;
  logic [LINKS-1:0][1:0]         out_part;
  logic [LINKS-1:0]              more;

  always_comb
    for (int d = 0; d < LINKS; d++) begin
      tx_hdr[d]          = '0;
      tx_hdr[d].vc       = VC_CTRL;
      tx_hdr[d].kind     = KIND_EVENT;
      tx_hdr[d].len      = out_table[d] ? 9'(TABLE_FRAME_BYTES) : '0;
      tx_hdr[d].coll_seq = out_seq[d];
      tx_hdr[d].seq_high = out_seq_high[d];
      tx_hdr[d].phase    = out_phase[d];
      tx_hdr[d].step     = out_step[d];
      tx_hdr[d].frame    = out_frame[d];
      tx_hdr[d].aux      = out_aux[d];
      tx_data[d]         = {15'd0, out_entries[d][1], 15'd0, out_entries[d][0]};
      tx_last[d]         = !out_table[d] || out_beat[d] == 2'd3;
    end

  assign tx_valid = out_valid;

  // Shared sender: pick a link, then load it

  typedef enum logic [1:0] {LOAD_BEAT, LOAD_ABORT, LOAD_EDGE, LOAD_TABLE} load_e;

  typedef struct packed {
    logic       valid;
    logic [1:0] link;
    load_e      load;
    logic [4:0] edge_number;
    logic [1:0] part;
  } grant_t;

  logic [LINKS-1:0] wants;
  logic [1:0]       pointer;
  logic [1:0]       pick;
  grant_t           reading;
  logic [3:0]       reading_pair;
  grant_t           grant;
  edge_t [1:0]      fetched;

  // Whether an abort waits is registered. It can be a cycle late, but never
  // for a link that has just been loaded, because that link is busy with its
  // frame for longer.
  logic [LINKS-1:0]      abort_waiting;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      abort_waiting <= '0;
    else
      for (int d = 0; d < LINKS; d++)
        abort_waiting[d] <= !abort_empty[d] && link_up[d];

  // Each link holds the next edge it must send. A flooded edge is taken at
  // once by a live link that holds none, and is otherwise marked for the link
  // in LUT RAM, one bit per edge. A scan visits one edge a cycle, hands each
  // idle link its mark there and drops the marks of links that are down, so a
  // change is sent even when it arrives while its edge is being sent. The
  // scan first clears the RAM after a reset, and it waits while a flood uses
  // the write port.
  // A send reads the entry as it is when loaded, so a live link left out of a
  // flood drops its mark or held copy of that edge, even one being read.
  // Otherwise an older change still waiting there would go out with the entry
  // that the neighbour on that link has just sent us.
  logic [LINKS-1:0]      edge_waiting;
  logic [LINKS-1:0][4:0] edge_next;
  logic [4:0]            scan_edge;
  logic                  mark_sweep;
  logic [LINKS-1:0]      mark_seen;
  logic [LINKS-1:0]      edge_loaded;
  logic [LINKS-1:0]      flood_take;
  logic [LINKS-1:0]      flood_source;
  logic [LINKS-1:0]      edge_dropped;
  logic [LINKS-1:0]      edge_due;
  logic [LINKS-1:0]      scan_take;
  logic [LINKS-1:0]      mark_write;
  logic [LINKS-1:0]      mark_data;
  logic [4:0]            mark_addr;

  assign mark_addr = flood_valid ? flood_edge : scan_edge;

  for (genvar d = 0; d < LINKS; d++) begin : g_marks
    logic marks [EDGES];

    always_ff @(posedge clk)
      if (mark_write[d]) marks[mark_addr] <= mark_data[d];

    assign mark_seen[d] = marks[scan_edge];
  end

  // What each link would load, formed beside the pick
  load_e [LINKS-1:0]      link_load;
  logic [LINKS-1:0][1:0]  link_part;
  logic [LINKS-1:0][3:0]  link_pair;

  always_comb
    for (int d = 0; d < LINKS; d++) begin
      wants[d] = link_up[d] && !out_valid[d]
                 && !(reading.valid && reading.link == 2'(d)) && !(grant.valid && grant.link == 2'(d))
                 && (more[d] || abort_waiting[d] || edge_due[d] || table_pending[d] != '0);
      link_part[d] = '0;
      for (int q = 3; q >= 0; q--)
        if (table_pending[d][q]) link_part[d] = 2'(q);
      link_load[d] = more[d] ? LOAD_BEAT : abort_waiting[d] ? LOAD_ABORT
                   : edge_due[d] ? LOAD_EDGE : LOAD_TABLE;
      case (link_load[d])
        LOAD_BEAT: link_pair[d] = {out_part[d], out_beat[d]};
        LOAD_EDGE: link_pair[d] = edge_next[d][4:1];
        default:   link_pair[d] = {link_part[d], 2'd0};
      endcase
    end

  assign pick      = next_link(wants, pointer);
  assign send_pair = reading_pair;

  logic loading;
  assign loading = grant.valid && link_up[grant.link];

  always_comb
    for (int d = 0; d < LINKS; d++) begin
      edge_loaded[d] = loading && grant.load == LOAD_EDGE && grant.link == 2'(d);
      flood_take[d]   = flood_valid && flood_links[d] && link_up[d]
                        && (!edge_waiting[d] || edge_loaded[d]);
      flood_source[d] = flood_valid && !flood_links[d] && link_up[d];
      edge_dropped[d] = flood_source[d] && edge_waiting[d] && edge_next[d] == flood_edge;
      edge_due[d]     = edge_waiting[d] && !edge_dropped[d];
      scan_take[d]    = !flood_valid && !mark_sweep && mark_seen[d] && link_up[d] && !edge_waiting[d];
      mark_write[d]   = flood_valid ? link_up[d]
                      : mark_sweep || mark_seen[d] && (scan_take[d] || !link_up[d]);
      mark_data[d]    = flood_valid && flood_links[d] && !flood_take[d];
    end

  always_comb begin
    abort_pop = '0;
    abort_pop[grant.link] = loading && grant.load == LOAD_ABORT;
  end

  // What a load writes, formed once for the granted link. A further beat of
  // a table frame only replaces the entries, so every beat of a part carries
  // the count state taken when the part was loaded.
  logic [3:0]  load_step;
  logic        load_table;
  logic [7:0]  load_seq;
  logic [4:0]  load_seq_high;
  logic        load_phase;
  logic [5:0]  load_frame;
  logic [15:0] load_aux;
  edge_t [1:0] load_entries;
  abort_t      load_abort;
  edge_t       load_edge;

  assign load_abort = abort_head[grant.link];
  assign load_edge  = fetched[grant.edge_number[0]];

  // A 20-bit count goes out as coll_seq, seq_high and aux[15:9]
  always_comb begin
    load_step     = MSG_TABLE;
    load_table    = 1'b1;
    load_seq      = count_out.value[7:0];
    load_seq_high = count_out.value[12:8];
    load_phase    = answer_pending[grant.link];
    load_frame    = {4'd0, grant.part};
    load_aux      = {count_out.value[19:13], count_out.synced, count_out.posted,
                     count_out.request, count_out.age};
    load_entries  = fetched;
    case (grant.load)
      LOAD_ABORT: begin
        load_step     = MSG_ABORT;
        load_table    = 1'b0;
        load_seq      = load_abort.coll_seq[7:0];
        load_seq_high = load_abort.coll_seq[12:8];
        load_frame    = {load_abort.status, load_abort.part};
        load_aux      = {load_abort.coll_seq[19:13], 5'd0, load_abort.origin};
        load_entries  = '0;
      end
      LOAD_EDGE: begin
        load_step     = MSG_EDGE;
        load_table    = 1'b0;
        load_seq      = '0;
        load_seq_high = '0;
        load_phase    = load_edge.up;
        load_frame    = {1'b0, grant.edge_number};
        load_aux      = load_edge.version;
        load_entries  = '0;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      was_up         <= '0;
      edge_waiting   <= '0;
      edge_next      <= '0;
      scan_edge      <= '0;
      mark_sweep     <= 1'b1;
      table_pending  <= '0;
      answer_pending <= '0;
      out_valid      <= '0;
      out_step       <= '0;
      out_table      <= '0;
      out_seq        <= '0;
      out_seq_high   <= '0;
      out_phase      <= '0;
      out_frame      <= '0;
      out_aux        <= '0;
      out_entries    <= '0;
      out_beat       <= '0;
      out_part       <= '0;
      more           <= '0;
      pointer        <= '0;
      reading        <= '0;
      reading_pair   <= '0;
      grant          <= '0;
      fetched        <= '0;
    end else begin
      was_up <= link_up;

      // pick
      reading.valid <= 1'b0;
      if (wants != '0) begin
        pointer             <= pick + 1'b1;
        reading.valid       <= 1'b1;
        reading.link        <= pick;
        reading.load        <= link_load[pick];
        reading.edge_number <= edge_next[pick];
        reading.part        <= link_part[pick];
        reading_pair        <= link_pair[pick];
      end

      // read, which sees a flood's entry already written
      grant   <= reading;
      fetched <= send_entries;
      if (reading.load == LOAD_EDGE && edge_dropped[reading.link]) grant.valid <= 1'b0;

      // load
      if (loading) begin
        out_valid[grant.link]   <= 1'b1;
        more[grant.link]        <= 1'b0;
        out_entries[grant.link] <= load_entries;
        if (grant.load != LOAD_BEAT) begin
          out_step[grant.link]     <= load_step;
          out_table[grant.link]    <= load_table;
          out_seq[grant.link]      <= load_seq;
          out_seq_high[grant.link] <= load_seq_high;
          out_phase[grant.link]    <= load_phase;
          out_frame[grant.link]    <= load_frame;
          out_aux[grant.link]      <= load_aux;
        end
        if (grant.load == LOAD_TABLE) begin
          out_beat[grant.link] <= '0;
          out_part[grant.link] <= grant.part;
          table_pending[grant.link][grant.part] <= 1'b0;
        end
      end

      // beats taken by the links
      for (int d = 0; d < LINKS; d++)
        if (tx_valid[d] && tx_ready[d]) begin
          out_valid[d] <= 1'b0;
          if (!tx_last[d]) begin
            more[d]     <= 1'b1;
            out_beat[d] <= out_beat[d] + 1'b1;
          end
        end

      // marked edges
      if (!flood_valid) begin
        scan_edge <= scan_edge + 1'b1;
        if (scan_edge == 5'(EDGES - 1)) mark_sweep <= 1'b0;
      end
      for (int d = 0; d < LINKS; d++) begin
        if (edge_loaded[d] || edge_dropped[d]) edge_waiting[d] <= 1'b0;
        if (scan_take[d]) begin
          edge_waiting[d] <= 1'b1;
          edge_next[d]    <= scan_edge;
        end
        if (flood_take[d]) begin
          edge_waiting[d] <= 1'b1;
          edge_next[d]    <= flood_edge;
        end
      end

      // new work
      for (int d = 0; d < LINKS; d++) begin
        if ((link_up[d] && !was_up[d]) || exchange || count_request || part_request[d])
          table_pending[d] <= '1;
        // Parts loaded after a request arrived are marked as answers to it,
        // until the whole table has gone out
        if (part_request[d])              answer_pending[d] <= 1'b1;
        else if (table_pending[d] == '0) answer_pending[d] <= 1'b0;
        // a link that drops loses the frame it was sending
        if (!link_up[d]) begin
          edge_waiting[d]   <= 1'b0;
          table_pending[d]  <= '0;
          out_valid[d]      <= 1'b0;
          more[d]           <= 1'b0;
        end
      end
    end

  // Receiver. Each link takes a beat a cycle. Table beats are written at once
  // into a copy of that neighbour's table, while an edge update or an abort
  // event waits in the link's beat register for the edge table or dispatch.
  // The receive ready of a link depends only on that register and on the
  // link's event hold, never on the consumers in the same cycle.

  logic [LINKS-1:0]       rx_control;
  logic [LINKS-1:0]       rx_table;
  logic [LINKS-1:0]       rx_take;
  logic [LINKS-1:0][1:0]  rx_count;
  logic [LINKS-1:0]       part_end;

  always_comb
    for (int d = 0; d < LINKS; d++) begin
      rx_control[d]   = rx_hdr[d].vc == VC_CTRL && rx_hdr[d].kind == KIND_EVENT;
      rx_table[d]     = rx_control[d] && rx_hdr[d].step == MSG_TABLE;
      rx_take[d]      = rx_valid[d] && rx_ready[d];
      part_end[d]     = rx_take[d] && rx_table[d] && rx_last[d];
      part_request[d] = part_end[d] && rx_hdr[d].aux[6];
    end

  // Beat register, for updates and events only
  logic [LINKS-1:0]       beat_update;
  logic [LINKS-1:0]       beat_event;
  logic [LINKS-1:0][5:0]  beat_frame;
  logic [LINKS-1:0][12:0] beat_seq;
  logic [LINKS-1:0]       beat_phase;
  logic [LINKS-1:0][15:0] beat_aux;
  logic [LINKS-1:0]       beat_open;
  logic                   update_valid;
  logic [1:0]             update_link;
  logic [1:0]             update_pointer;
  logic [LINKS-1:0]       event_held;
  abort_t [LINKS-1:0]     event_hold;

  assign beat_open = ~beat_update & ~(beat_event & event_held);
  assign rx_ready  = link_up & beat_open;

  always_ff @(posedge clk)
    for (int d = 0; d < LINKS; d++)
      if (rx_take[d]) begin
        beat_frame[d] <= rx_hdr[d].frame;
        beat_seq[d]   <= {rx_hdr[d].seq_high, rx_hdr[d].coll_seq};
        beat_phase[d] <= rx_hdr[d].phase;
        beat_aux[d]   <= rx_hdr[d].aux;
      end

  // Stored table parts. A part that arrives again before its entries were
  // merged overwrites them, which loses nothing because a neighbour's entries
  // only ever move forward. Any write marks the whole copy for the scan. A
  // reset does not clear the block RAM, so the scan skips a part that has not
  // arrived whole since reset.
  logic [LINKS-1:0]        stored_changed;
  logic [LINKS-1:0][3:0]   stored_whole;
  edge_t [LINKS-1:0][1:0]  stored;
  edge_t [1:0]             stored_entries;
  logic                    scan_active;
  logic                    scan_fetch;
  logic                    scan_skip;
  logic                    scan_next;
  logic [1:0]              scan_link;
  logic [3:0]              scan_pair;
  logic                    scan_half;
  logic                    scan_valid;
  logic                    scan_taken;
  logic [LINKS-1:0]        scan_collides;

  for (genvar d = 0; d < LINKS; d++) begin : g_tables
    (* ram_style = "block", no_rw_check *) edge_t [1:0] pairs [EDGES/2];
    logic [3:0] write_pair;

    assign write_pair       = {rx_hdr[d].frame[1:0], rx_count[d]};
    assign scan_collides[d] = rx_take[d] && rx_table[d] && write_pair == scan_pair;

    always_ff @(posedge clk)
      if (rx_take[d] && rx_table[d])
        pairs[write_pair] <= {rx_data[d][32 +: $bits(edge_t)], rx_data[d][0 +: $bits(edge_t)]};

    always_ff @(posedge clk)
      if (scan_fetch) stored[d] <= scan_link == 2'(d) ? pairs[scan_pair] : '0;
  end

  // Only the copy being scanned is read, and the others' outputs are cleared, so
  // an OR selects the pair
  always_comb begin
    stored_entries = '0;
    for (int d = 0; d < LINKS; d++) stored_entries |= stored[d];
  end

  // A block RAM read of the word written in the same cycle is undefined, so
  // such a fetch is repeated
  assign scan_fetch = scan_active && !scan_valid;
  assign scan_skip  = scan_fetch && !stored_whole[scan_link][scan_pair[3:2]];
  assign scan_taken = scan_valid && merge_ready && !update_valid;
  assign scan_next  = scan_skip || (scan_taken && scan_half);

  // Edge updates go to the edge table ahead of stored entries. The choice of
  // link is registered to keep the round robin off the path into the edge
  // table, and is a cycle late after each change.
  assign update_valid = beat_update[update_link];

  always_comb begin
    merge_valid = update_valid || scan_valid;
    if (update_valid) begin
      merge_edge  = beat_frame[update_link][4:0];
      merge_entry = '{up: beat_phase[update_link], version: beat_aux[update_link]};
      merge_link  = update_link;
    end else begin
      merge_edge  = {scan_pair, scan_half};
      merge_entry = stored_entries[scan_half];
      merge_link  = scan_link;
    end
  end

  // Abort events, one hold per link, chosen like the updates
  logic [1:0] event_pointer;

  assign event_valid = event_held[event_link];
  assign event_out   = event_hold[event_link];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_count       <= '0;
      beat_update    <= '0;
      beat_event     <= '0;
      update_pointer <= '0;
      update_link    <= '0;
      stored_changed <= '0;
      stored_whole   <= '0;
      scan_active    <= 1'b0;
      scan_valid     <= 1'b0;
      scan_link      <= '0;
      scan_pair      <= '0;
      scan_half      <= 1'b0;
      event_held     <= '0;
      event_hold     <= '0;
      event_pointer  <= '0;
      event_link     <= '0;
    end else begin
      // beats
      for (int d = 0; d < LINKS; d++) begin
        if (!link_up[d])
          rx_count[d] <= '0;
        else if (rx_take[d])
          rx_count[d] <= rx_last[d] ? '0 : rx_count[d] + 1'b1;

        if (beat_open[d]) begin
          beat_update[d] <= rx_take[d] && rx_control[d] && rx_hdr[d].step == MSG_EDGE;
          // anything else on VC 2 is dropped
          beat_event[d]  <= rx_take[d] && rx_control[d] && rx_hdr[d].step == MSG_ABORT
                            && rx_hdr[d].frame[2:0] <= 3'(PART_RD);
        end
      end

      update_link <= next_link(beat_update, update_pointer);
      if (merge_ready && update_valid) begin
        beat_update[update_link] <= 1'b0;
        update_pointer           <= update_link + 1'b1;
      end

      // scan of the stored copies, one pair at a time
      if (!scan_active && stored_changed != '0) begin
        scan_active <= 1'b1;
        scan_link   <= next_link(stored_changed, scan_link + 1'b1);
        stored_changed[next_link(stored_changed, scan_link + 1'b1)] <= 1'b0;
      end
      if (scan_fetch && !scan_skip) scan_valid <= !scan_collides[scan_link];
      if (scan_taken) scan_half <= !scan_half;
      if (scan_next) begin
        scan_valid <= 1'b0;
        scan_pair  <= scan_pair + 1'b1;
        if (scan_pair == 4'(EDGES/2 - 1)) scan_active <= 1'b0;
      end

      // a write in the cycle that starts a scan of its copy leaves it marked
      for (int d = 0; d < LINKS; d++)
        if (rx_take[d] && rx_table[d]) begin
          stored_changed[d] <= 1'b1;
          if (rx_last[d] && rx_count[d] == 2'd3) stored_whole[d][rx_hdr[d].frame[1:0]] <= 1'b1;
        end

      // A copy left from before a link went down is not merged, because the
      // neighbour may have reset since and sends its whole table at link-up
      for (int d = 0; d < LINKS; d++)
        if (!link_up[d]) stored_whole[d] <= '0;

      // events
      event_link <= next_link(event_held, event_pointer);
      if (event_valid && event_ready) begin
        event_held[event_link] <= 1'b0;
        event_pointer          <= event_link + 1'b1;
      end
      for (int d = 0; d < LINKS; d++)
        if (beat_event[d] && !event_held[d]) begin
          event_held[d] <= 1'b1;
          event_hold[d] <= '{part:     beat_frame[d][2:0],
                             coll_seq: {beat_aux[d][15:9], beat_seq[d]},
                             status:   status_e'(beat_frame[d][5:3]),
                             origin:   beat_aux[d][3:0]};
        end
    end

  // Count state of received table parts, one hold per link, handed on one a
  // cycle in turn. A part is four beats, so a link ends a part at most every
  // fourth cycle, and by then its hold has been handed on.
  logic [LINKS-1:0]        count_held;
  count_info_t [LINKS-1:0] count_hold;
  logic [1:0]              count_pointer;
  logic [1:0]              count_pick;

  assign count_pick = next_link(count_held, count_pointer);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_held     <= '0;
      count_hold     <= '0;
      count_pointer  <= '0;
      count_in_valid <= 1'b0;
      count_in_link  <= '0;
      count_in       <= '0;
    end else begin
      count_in_valid <= count_held != '0;
      count_in_link  <= count_pick;
      count_in       <= count_hold[count_pick];
      if (count_held != '0) begin
        count_held[count_pick] <= 1'b0;
        count_pointer          <= count_pick + 1'b1;
      end

      for (int d = 0; d < LINKS; d++)
        if (part_end[d]) begin
          count_held[d] <= 1'b1;
          count_hold[d] <= '{synced:  rx_hdr[d].aux[8],
                             posted:  rx_hdr[d].aux[7],
                             request: rx_hdr[d].aux[6],
                             answer:  rx_hdr[d].phase,
                             age:     rx_hdr[d].aux[5:0],
                             value:   {rx_hdr[d].aux[15:9], rx_hdr[d].seq_high, rx_hdr[d].coll_seq}};
        end
    end

endmodule
