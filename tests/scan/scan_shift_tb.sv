`timescale 1ns/1ps
// Scan shift through every chain of a level's netlist, at 100 MHz with the layout's delays
module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int BANK_CHAINS = 4;
  localparam int PATTERN = 64;
  localparam int MAXIMUM_LENGTH = 4096;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // Every other input floats: with scan_en high each flop takes SI, and each clock gate opens.
  `DESIGN dut (
    .clk(clk),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [MAXIMUM_LENGTH+PATTERN-1:0] sent [CHAINS];
  logic [31:0] random_state [CHAINS];
  int unparsed = 0;

  // Earliest scan_out change after a rising clock edge, which shows that delays are annotated
  realtime last_edge = -1.0;
  realtime earliest_output = 1.0e9;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(scan_out) begin
    if (last_edge >= 0.0 && $realtime - last_edge < earliest_output) begin
      earliest_output = $realtime - last_edge;
    end
  end

  // Chain lengths from the stitcher's lists: "chain position flop" after one comment line
  task automatic read_chains(string file_name, int chains, output int status);
    int file;
    int chain;
    int position;
    string line;
    string flop;
    int count [64];
    status = 0;
    for (int i = 0; i < chains; i++) begin
      count[i] = 0;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot read %s", file_name);
      status = 1;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 0) == "#") begin
        if (line != "# chain position flop; shift data inverts at every flop\n") begin
          $display("SCAN FAIL %s: unknown header %s", file_name, line);
          status = 1;
        end
      end else if ($sscanf(line, "%d %d %s", chain, position, flop) != 3 || chain < 0 || chain >= chains
                   || position != count[chain]) begin
        $display("SCAN FAIL %s: unparsed line %s", file_name, line);
        status = 1;
      end else begin
        count[chain] = count[chain] + 1;
      end
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = length[i] + count[i % chains];
    end
  endtask

  // Each chain shifts its own pseudo-random stream
  function automatic logic next_bit(int chain);
    random_state[chain] = random_state[chain] ^ (random_state[chain] << 13);
    random_state[chain] = random_state[chain] ^ (random_state[chain] >> 17);
    random_state[chain] = random_state[chain] ^ (random_state[chain] << 5);
    return random_state[chain][0];
  endfunction

  initial begin
    string file_name;
    int file;
    int status;
    int longest;
    int shortest;
    int failed;

    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
      errors[i] = 0;
      random_state[i] = 32'h9e3779b9 + 32'(i) * 32'h01000193;
    end

    // Layout delays
    // A zero-delay netlist orders same-time events by the depth of the clock tree, so a chain
    // can race where one flop's clock path has more cells than the next one's.
    if (!$value$plusargs("sdf=%s", file_name)) begin
      $display("SCAN FAIL no +sdf= delay file");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot read %s", file_name);
      $finish;
    end
    $fclose(file);
    $sdf_annotate(file_name, dut);

    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SCAN FAIL no +chains= list");
      $finish;
    end
    read_chains(file_name, CHAINS, status);
    unparsed = unparsed + status;

    // At the top, chain i runs on through chain i % BANK_CHAINS of a bank
    if ($value$plusargs("bank_chains=%s", file_name)) begin
      read_chains(file_name, BANK_CHAINS, status);
      unparsed = unparsed + status;
    end
    longest = 0;
    shortest = MAXIMUM_LENGTH;
    for (int i = 0; i < CHAINS; i++) begin
      longest = length[i] > longest ? length[i] : longest;
      shortest = length[i] < shortest ? length[i] : shortest;
    end
    if (unparsed > 0 || shortest == 0 || longest > MAXIMUM_LENGTH) begin
      $display("SCAN FAIL chain lists unusable (chains of %0d to %0d flops)", shortest, longest);
      $finish;
    end

    // Shift: the bit driven before rising edge k leaves the chain after edge k + length - 1,
    // inverted once per flop because the scan flops have only QN.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] && cycle < length[i] + PATTERN
            && scan_out[i] !== (sent[i][cycle - length[i]] ^ 1'(length[i] % 2))) begin
          if (errors[i] == 0) begin
            first_error[i] = cycle - length[i];
          end
          errors[i] = errors[i] + 1;
        end
        sent[i][cycle] = next_bit(i);
        scan_in[i] = sent[i][cycle];
      end
    end

    failed = 0;
    if (earliest_output < 0.05) begin
      $display("SCAN FAIL scan_out changed %0.3f ns after a clock edge, so the delays are not annotated",
               earliest_output);
      failed = failed + 1;
    end else begin
      $display("scan_out changes at least %0.3f ns after the clock edge", earliest_output);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] > 0) begin
        $display("SCAN FAIL chain %0d of %0d flops: %0d of %0d bits wrong, first at bit %0d", i, length[i], errors[i],
                 PATTERN, first_error[i]);
        failed = failed + 1;
      end else begin
        $display("chain %0d: %0d flops, %0d bits shifted through", i, length[i], PATTERN);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
