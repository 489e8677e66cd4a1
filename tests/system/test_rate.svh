// Full-rate ring collective: bus bandwidth of one fp32 sum on all four rings

  // Bus bandwidth in Gb/s: 2(N-1)/N times the vector's bits over the elapsed time
  function automatic real bus_gbps(input longint bytes, input longint elapsed_ps);
    return 2.0 * 15.0 / 16.0 * real'(bytes) * 8.0 / (real'(elapsed_ps) / 1.0e12) / 1.0e9;
  endfunction

  task automatic test_rate();
    longint bytes;
    longint elapsed_ps;
    real target;
    collective_t c;

    bytes = 1 << 20;
    void'($value$plusargs("bytes=%d", bytes));
    target = 6.75;
    c = collective(1, 0, 0, 'hF, ALG_AUTO, 2, bytes, 0);
    run_collective(c, 64'd20_000_000_000);
    elapsed_ps = last_elapsed_ps;
    if (elapsed_ps <= 0) begin
      error("rate: no elapsed time");
      return;
    end
    $display("system_tb: rate: %0d bytes from the first input word to the last record in %0.3f us",
             bytes, real'(elapsed_ps) / 1.0e6);
    $display("system_tb: rate: algorithm bandwidth %0.3f Gb/s, bus bandwidth %0.3f Gb/s",
             bus_gbps(bytes, elapsed_ps) * 16.0 / 30.0, bus_gbps(bytes, elapsed_ps));
    check(bus_gbps(bytes, elapsed_ps) >= target,
          $sformatf("rate: bus bandwidth %0.3f Gb/s against %0.2f Gb/s", bus_gbps(bytes, elapsed_ps), target));
  endtask
