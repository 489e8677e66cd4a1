// Table of the 32 cube edges with their versions. Changes of the node's own
// links and entries received from the neighbours are applied one at a time in
// four stages (read, compare, decide, write). The next operation is taken
// while the one before is written, so its read still sees the entry as last
// written, and an operation starts every four cycles.
// Every change is handed to the link side for flooding, and an own link that a
// merge would contradict is rewritten with its true state at the merged
// version plus one.
module control_edge_table
  import ar_pkg::*;
  import control_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           node_id,
  input  logic [LINKS-1:0]     link_up,

  // entries received from the neighbours
  input  logic                 merge_valid,
  output logic                 merge_ready,
  input  logic [4:0]           merge_edge,
  input  edge_t                merge_entry,
  input  logic [1:0]           merge_link,

  // two read ports, each returning the pair of edges 2k and 2k + 1
  input  logic [3:0]           send_pair,
  output edge_t [1:0]          send_entries,
  input  logic [3:0]           read_pair,
  output edge_t [1:0]          read_entries,

  // own links as the table holds them, for NODE.link_up
  output logic [LINKS-1:0]     table_link_up,

  output logic [3:0]           rings_up,
  output logic                 all_up,

  // a changed entry, to be sent on flood_links, which can be empty
  output logic                 flood_valid,
  output logic [4:0]           flood_edge,
  output logic [LINKS-1:0]     flood_links,

  // parts whose cycle holds an edge that has just gone down
  output logic [PARTS-1:0]     down_parts
);

  // Entries sit in LUT RAM in pairs, which is what a table frame beat carries.
  // A reset cannot clear the RAM, so an entry not written since reset reads
  // as unknown.
  edge_t [1:0]      pairs [EDGES/2];
  logic [EDGES-1:0] edge_up;

  logic       clearing;
  logic [3:0] clear_pair;

  assign send_entries = pairs[send_pair];
  assign read_entries = clearing ? '0 : pairs[read_pair];

  // Own links whose state the table has not yet taken
  logic [LINKS-1:0] seen;
  logic [LINKS-1:0] own_pending;
  logic [1:0]       own_link;

  assign own_pending = link_up ^ seen;

  always_comb begin
    own_link = '0;
    for (int d = LINKS - 1; d >= 0; d--)
      if (own_pending[d]) own_link = 2'(d);
  end

  // Operation stages
  logic        busy;
  logic        reading;
  logic        comparing;
  logic        deciding;
  logic        op_own;
  logic [4:0]  op_edge;
  logic [1:0]  op_link;
  edge_t       op_received;
  edge_t [1:0] op_pair;
  logic        op_is_own;
  edge_t       op_local;

  logic        start_own;
  logic        start_merge;
  logic [4:0]  start_edge;

  assign start_own   = !busy && !clearing && own_pending != '0;
  assign start_merge = !busy && !clearing && own_pending == '0 && merge_valid;
  assign merge_ready = !busy && !clearing && own_pending == '0;
  assign start_edge  = start_own ? edge_index(node_id, own_link) : merge_edge;
  assign op_local    = op_pair[op_edge[0]];

  // Decision on the latched operation
  logic             actual;
  logic             newer;
  logic             tie_down;
  logic             write;
  edge_t            written;
  logic [LINKS-1:0] targets;

  assign actual = link_up[op_edge[4:3]];

  // the comparisons and both increments are registered before the decision
  logic [15:0] local_next;
  logic [15:0] received_next;

  always_comb begin
    write    = 1'b0;
    written  = op_local;
    targets  = link_up;

    if (op_own) begin
      if (op_local.up != actual || op_local.version == '0) begin
        write   = 1'b1;
        written = '{up: actual, version: local_next};
      end
    end else if (newer || tie_down) begin
      write   = 1'b1;
      written = newer ? op_received : '{up: 1'b0, version: op_local.version};
      // a merge may never contradict a link that this node can see itself
      if (op_is_own && written.up != actual)
        written = '{up: actual, version: newer ? received_next : local_next};
      else
        targets = link_up & ~(LINKS'(1) << op_link);
    end
  end

  // Decision, registered before the write
  logic             apply;
  edge_t            apply_entry;
  logic [LINKS-1:0] apply_links;
  logic             apply_down;

  // the whole pair is written back, its other entry as read in the first cycle
  always_ff @(posedge clk)
    if (clearing) pairs[clear_pair] <= '0;
    else if (apply) pairs[op_edge[4:1]] <= op_edge[0] ? {apply_entry, op_pair[0]}
                                                      : {op_pair[1], apply_entry};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_pair <= '0;
    end else if (clearing) begin
      clear_pair <= clear_pair + 1'b1;
      if (clear_pair == '1) clearing <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seen        <= '0;
      busy          <= 1'b0;
      reading       <= 1'b0;
      comparing     <= 1'b0;
      newer         <= 1'b0;
      tie_down      <= 1'b0;
      local_next    <= '0;
      received_next <= '0;
      deciding    <= 1'b0;
      apply       <= 1'b0;
      apply_entry <= '0;
      apply_links <= '0;
      apply_down  <= 1'b0;
      op_own      <= 1'b0;
      op_edge     <= '0;
      op_link     <= '0;
      op_received <= '0;
      op_pair     <= '0;
      op_is_own   <= 1'b0;
      edge_up     <= '0;
      flood_valid <= 1'b0;
      flood_edge  <= '0;
      flood_links <= '0;
      down_parts  <= '0;
      table_link_up <= '0;
    end else begin
      flood_valid <= 1'b0;
      down_parts  <= '0;

      if (start_own || start_merge) begin
        busy        <= 1'b1;
        reading     <= 1'b1;
        op_own      <= start_own;
        op_edge     <= start_edge;
        op_link     <= start_own ? own_link : merge_link;
        op_received <= start_own ? '0 : merge_entry;
        op_is_own   <= edge_index(node_id, start_edge[4:3]) == start_edge;
        if (start_own) seen[own_link] <= link_up[own_link];
      end

      apply <= 1'b0;
      if (reading) begin
        reading   <= 1'b0;
        comparing <= 1'b1;
        op_pair   <= pairs[op_edge[4:1]];
      end

      if (comparing) begin
        comparing     <= 1'b0;
        deciding      <= 1'b1;
        newer         <= version_newer(op_received.version, op_local.version);
        tie_down      <= op_received.version == op_local.version && op_received.version != '0
                         && op_local.up && !op_received.up;
        local_next    <= next_version(op_local.version);
        received_next <= next_version(op_received.version);
      end

      if (deciding) begin
        deciding    <= 1'b0;
        apply       <= write;
        apply_entry <= written;
        apply_links <= targets;
        apply_down  <= op_local.up && op_local.version != '0 && !written.up;
        busy        <= 1'b0;
      end

      if (apply) begin
        edge_up[op_edge] <= apply_entry.up;
        if (op_is_own) table_link_up[op_edge[4:3]] <= apply_entry.up;
        flood_valid      <= 1'b1;
        flood_edge       <= op_edge;
        flood_links      <= apply_links;
        if (apply_down)
          down_parts <= CYCLE_A_EDGES[op_edge] ? PARTS'(5'b10011) : PARTS'(5'b11100);
      end
    end

`ifdef AR_TRACE_EDGES
  // simulation only: one line per table write
  always_ff @(posedge clk)
    if (rst_n && apply)
      $display("[%0t] edge table node %0d: edge %0d %s v%0d (%s, link %0d)%s", $time, node_id, op_edge,
               apply_entry.up ? "up" : "down", apply_entry.version, op_own ? "own" : "merge", op_link,
               apply_down ? " goes down" : "");
`endif

  // Ring and recursive-doubling health
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rings_up <= '0;
      all_up   <= 1'b0;
    end else begin
      rings_up[0] <= (edge_up | ~CYCLE_A_EDGES) == '1;
      rings_up[1] <= (edge_up | ~CYCLE_A_EDGES) == '1;
      rings_up[2] <= (edge_up | CYCLE_A_EDGES) == '1;
      rings_up[3] <= (edge_up | CYCLE_A_EDGES) == '1;
      all_up      <= edge_up == '1;
    end

endmodule
