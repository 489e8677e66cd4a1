// Ideal network shared by the stub tops: collectives meet here instead of on the links
package stub_pkg;

  import "DPI-C" function void stub_deposit(input int coll_seq, input int node, input longint index,
                                            input longint word);
  import "DPI-C" function void stub_compute(input int coll_seq, input int fmt, input int op,
                                            input int seg_bytes, input int ring_mask, input int rd,
                                            input longint length);
  import "DPI-C" function longint stub_result(input int coll_seq, input longint index);
  import "DPI-C" function int stub_word_part(input int coll_seq, input longint index);

  // Per collective sequence number: nodes that posted it, nodes that hold
  // their whole input, aborted parts and their status
  int posted [256];
  int deposited [256];
  bit computed [256];
  int finished [256];
  int aborted_parts [256];

  // Link state of every node, for the ring state and for aborts
  bit links_up [16][4];
  int nodes = 16;

  function automatic bit edge_up(input int node, input int link);
    int peer;
    peer = node ^ (1 << link);
    return peer < nodes && links_up[node][link] && links_up[peer][link];
  endfunction

  function automatic bit ring_up(input int ring);
    for (int pos = 0; pos < 16; pos++) begin
      int node;
      int next;
      node = int'(ar_pkg::ring_node(2'(ring), 4'(pos)));
      next = int'(ar_pkg::ring_node(2'(ring), 4'((pos + 1) % 16)));
      if (!edge_up(node, int'(ar_pkg::link_to(4'(node), 4'(next))))) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit all_up();
    for (int node = 0; node < nodes; node++)
      for (int link = 0; link < 4; link++)
        if (!edge_up(node, link)) return 1'b0;
    return 1'b1;
  endfunction

  // Parts that use the edge of node's link: the rings whose cycle holds it, and
  // recursive doubling
  function automatic int parts_of_edge(input int node, input int link);
    int parts;
    parts = 'h10;
    for (int ring = 0; ring < 4; ring++)
      for (int pos = 0; pos < 16; pos++) begin
        int a;
        int b;
        a = int'(ar_pkg::ring_node(2'(ring), 4'(pos)));
        b = int'(ar_pkg::ring_node(2'(ring), 4'((pos + 1) % 16)));
        if ((a == node && b == (node ^ (1 << link))) || (b == node && a == (node ^ (1 << link))))
          parts |= 1 << ring;
      end
    return parts;
  endfunction

  // A reset or a lost edge ends the affected parts of every collective still running
  function automatic void abort_running(input int parts);
    for (int c = 0; c < 256; c++)
      if (posted[c] != 0 && finished[c] < nodes) aborted_parts[c] |= parts;
  endfunction

endpackage
