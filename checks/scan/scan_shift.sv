// ============================================================================
// scan_shift.sv
// Scan chain shift driver and checker
// ============================================================================

`timescale 1ns/1ps

module scan_shift #(
  parameter int  CHAINS    = 2,
  parameter real PERIOD_NS = 10.0
) (
  output bit                shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Chain list
  // ==========================================================================

  typedef struct {
    int index;
    int flops;
    int in_port;
    int out_port;
  } chain_t;

  chain_t      chains [$];
  int          errors;
  int          error_lines;
  int unsigned seed;
  int          tail;

  function automatic void error(string message);
    errors++;
    if (errors <= error_lines) begin
      $display("SCAN ERROR %s", message);
    end
  endfunction

  // Port names must read back exactly, so that trailing text is refused
  function automatic int port_bit(string name, string base);
    int position;
    if ($sscanf(name, {base, "[%d]"}, position) != 1) begin
      return -1;
    end
    if (name != $sformatf("%s[%0d]", base, position) || position < 0 || position >= CHAINS) begin
      return -1;
    end
    return position;
  endfunction

  function automatic void read_chains(string path);
    int    handle;
    int    line_number;
    int    fields;
    string line;
    string in_name;
    string out_name;
    string extra;
    bit    seen_index [int];
    bit    seen_in [CHAINS];
    bit    seen_out [CHAINS];
    chain_t chain;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      error($sformatf("chain report %s cannot be read", path));
      return;
    end

    line_number = 0;
    while ($fgets(line, handle) != 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      extra = "";
      fields = $sscanf(line, "chain %d %d %s %s %s", chain.index, chain.flops, in_name, out_name, extra);
      if (fields != 4 || extra != "") begin
        error($sformatf("%s line %0d not understood: '%s'", path, line_number, line));
        continue;
      end
      chain.in_port  = port_bit(in_name, "scan_in");
      chain.out_port = port_bit(out_name, "scan_out");
      if (chain.in_port < 0 || chain.out_port < 0) begin
        error($sformatf("%s line %0d names no scan port of the design: '%s'", path, line_number, line));
        continue;
      end
      if (chain.flops < 1 || chain.index < 0) begin
        error($sformatf("%s line %0d gives chain %0d with %0d flops", path, line_number, chain.index, chain.flops));
        continue;
      end
      if (seen_index.exists(chain.index) || seen_in[chain.in_port] || seen_out[chain.out_port]) begin
        error($sformatf("%s line %0d repeats a chain or port: '%s'", path, line_number, line));
        continue;
      end
      seen_index[chain.index]  = 1'b1;
      seen_in[chain.in_port]   = 1'b1;
      seen_out[chain.out_port] = 1'b1;
      chains.push_back(chain);
    end
    $fclose(handle);

    for (int port = 0; port < CHAINS; port++) begin
      if (!seen_out[port]) begin
        error($sformatf("scan_out[%0d] has no chain in %s", port, path));
      end
    end
  endfunction

  // ==========================================================================
  // Shift clock
  // ==========================================================================

  initial begin : clock
    forever begin
      #(PERIOD_NS / 2.0);
      shift_clk = !shift_clk;
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // A bit driven before shift edge n leaves the chain after edge n+flops-1,
  // so the falling edge n+flops shows it. Each SDFH stage returns QN, so the
  // bit comes back inverted when the chain has an odd number of flops.
  initial begin : run
    string path;
    int    longest;
    int    cycles;
    bit    pattern [][];
    int    mismatches [];
    int    compared [];
    int    first_bad [];

    errors = 0;
    if (!$value$plusargs("error_lines=%d", error_lines)) begin
      error_lines = 20;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("tail=%d", tail)) begin
      tail = 256;
    end
    scan_in = '0;

    if (!$value$plusargs("chains=%s", path)) begin
      error("no chain report given (+chains=FILE)");
    end else begin
      read_chains(path);
    end
    if (chains.size() == 0) begin
      error("no chain to shift");
      $display("SCAN FAIL: %0d errors", errors);
      $fatal(1);
    end

    longest = 0;
    foreach (chains[c]) begin
      if (chains[c].flops > longest) begin
        longest = chains[c].flops;
      end
    end
    cycles = longest + tail;

    void'($urandom(seed));
    pattern    = new[chains.size()];
    mismatches = new[chains.size()];
    compared   = new[chains.size()];
    first_bad  = new[chains.size()];
    foreach (chains[c]) begin
      pattern[c] = new[cycles];
      for (int n = 0; n < cycles; n++) begin
        pattern[c][n] = $urandom_range(1, 0);
      end
      mismatches[c] = 0;
      compared[c]   = 0;
      first_bad[c]  = -1;
    end
    $display("SCAN NOTE %0d chains, longest %0d flops, %0d shift cycles, seed %0d", chains.size(), longest, cycles, seed);

    foreach (chains[c]) begin
      scan_in[chains[c].in_port] = pattern[c][0];
    end

    for (int n = 1; n <= cycles; n++) begin
      @(negedge shift_clk);
      foreach (chains[c]) begin
        if (n >= chains[c].flops) begin
          logic expected;
          expected = pattern[c][n - chains[c].flops] ^ chains[c].flops[0];
          compared[c]++;
          if (scan_out[chains[c].out_port] !== expected) begin
            mismatches[c]++;
            if (first_bad[c] < 0) begin
              first_bad[c] = n;
            end
          end
        end
        if (n < cycles) begin
          scan_in[chains[c].in_port] = pattern[c][n];
        end
      end
    end

    foreach (chains[c]) begin
      if (mismatches[c] != 0 || compared[c] < tail) begin
        error($sformatf("chain %0d (scan_in[%0d] to scan_out[%0d], %0d flops): %0d of %0d bits wrong, first at shift %0d",
                        chains[c].index, chains[c].in_port, chains[c].out_port, chains[c].flops,
                        mismatches[c], compared[c], first_bad[c]));
      end else begin
        $display("SCAN NOTE chain %0d (scan_in[%0d] to scan_out[%0d], %0d flops): %0d bits back in order",
                 chains[c].index, chains[c].in_port, chains[c].out_port, chains[c].flops, compared[c]);
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL: %0d errors", errors);
    $fatal(1);
  end

endmodule
