// Latency of a 256-byte fp32 sum, on idle links and behind a running ring collective

  task automatic latency_case(input string label, input int coll_seq);
    collective_t c;
    real latency_us;
    c = collective(coll_seq, 0, 0, 'hF, ALG_AUTO, 2, 256);
    run_collective(c, 100_000_000);
    latency_us = real'(last_record_ps - last_input_ps) / 1.0e6;
    $display("system_tb: latency %s: last input word at %0.3f us, last record word at %0.3f us",
             label, real'(last_input_ps) / 1.0e6, real'(last_record_ps) / 1.0e6);
    check(last_input_ps > 0 && latency_us <= 8.0,
          $sformatf("latency %s: %0.3f us from the last input word to the last record against 8 us",
                    label, latency_us));
  endtask

  task automatic test_latency_256();
    collective_t background;
    longint load_bytes;
    longint lead_us;

    latency_case("idle", 1);

    // behind ring traffic: the short collective is posted once the rings are busy
    load_bytes = 1 << 20;
    void'($value$plusargs("bytes=%d", load_bytes));
    lead_us = 300;
    void'($value$plusargs("lead_us=%d", lead_us));
    background = collective(2, 0, 0, 'hF, ALG_RINGS, 2, load_bytes, 0);
    post_all(background);
    #(lead_us * 1_000_000);
    latency_case("behind ring traffic", 3);
    collect(background, 64'd20_000_000_000);
  endtask
