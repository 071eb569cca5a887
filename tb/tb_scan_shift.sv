`timescale 1ns/1ps

module tb_scan_shift;

  // chain lengths and a tap on every flop's output, in chain order, written from the chain list
  `include "scan_chains.svh"

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int SNAPSHOTS = 24;
  localparam int SHIFTS = 2 * LONGEST + SNAPSHOTS;

  logic clk;
  logic pclk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic res_ready;
  logic dec_valid;
  logic [63:0] dec_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // both clocks shift together at the tester's rate, falling first
  initial begin
    clk = 1'b1;
    forever #(HALF_PERIOD_NS) clk = ~clk;
  end
  assign pclk = clk;

  hubli_tsd dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .res_valid(1'b0),
    .res_ready(res_ready),
    .res_header(1'b0),
    .res_data(128'h0),
    .dec_valid(dec_valid),
    .dec_ready(1'b0),
    .dec_data(dec_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_pstrb(4'h0),
    .apb_pprot(3'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bits sent into each chain, and the first fault seen at each
  logic sent [CHAINS][SHIFTS];
  logic [31:0] pattern [CHAINS];
  int wrong_outputs [CHAINS];
  int first_wrong_shift [CHAINS];
  logic first_wrong_value [CHAINS];
  logic first_wrong_expected [CHAINS];
  int wrong_flop [CHAINS];
  int wrong_flop_shift [CHAINS];
  logic wrong_flop_value [CHAINS];
  logic wrong_flop_expected [CHAINS];
  string chain_list;

  // every flop inverts, so a chain's output is its input after as many shifts as it has flops, inverted if odd
  task automatic check_outputs(input int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      logic expected;
      if (shifts < length) continue;
      expected = sent[chain][shifts - length] ^ length[0];
      if (scan_out[chain] !== expected) begin
        if (wrong_outputs[chain] == 0) begin
          first_wrong_shift[chain] = shifts;
          first_wrong_value[chain] = scan_out[chain];
          first_wrong_expected[chain] = expected;
        end
        wrong_outputs[chain]++;
      end
    end
  endtask

  // Flop i of a chain holds the bit sent i + 1 shifts ago, inverted i + 1 times. The first flop that is ever wrong
  // is kept, because one snapshot can match by chance.
  task automatic check_flops(input int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int limit = wrong_flop[chain] >= 0 ? wrong_flop[chain] : CHAIN_LENGTH[chain];
      for (int position = 0; position < limit; position++) begin
        logic expected;
        expected = sent[chain][shifts - 1 - position] ^ !position[0];
        if (tap[chain][position] !== expected) begin
          wrong_flop[chain] = position;
          wrong_flop_shift[chain] = shifts;
          wrong_flop_value[chain] = tap[chain][position];
          wrong_flop_expected[chain] = expected;
          break;
        end
      end
    end
  endtask

  function automatic string flop_name(input int chain, input int position);
    int file;
    int current = -1;
    int seen = 0;
    string line;
    string name = "?";
    file = $fopen(chain_list, "r");
    if (file == 0) return name;
    while ($fgets(line, file)) begin
      if (line.substr(0, 5) == "chain ") begin
        current++;
        seen = 0;
      end else if (current == chain) begin
        if (seen == position) begin
          void'($sscanf(line, "%s", name));
          break;
        end
        seen++;
      end
    end
    $fclose(file);
    return name;
  endfunction

  // a 32-bit Galois LFSR for each chain, from its own seed
  function automatic logic next_bit(input int chain);
    pattern[chain] = {1'b0, pattern[chain][31:1]} ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
    return pattern[chain][0];
  endfunction

  initial begin
    int failed;
    void'($value$plusargs("chains=%s", chain_list));
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1357_9bdf + 32'h0101_0101 * chain;
      wrong_outputs[chain] = 0;
      wrong_flop[chain] = -1;
    end
    scan_in = '0;

    // shift n takes the bit driven at the falling edge before it; outputs are checked at the next falling edge
    for (int shifts = 0; shifts <= SHIFTS; shifts++) begin
      @(negedge clk);
      check_outputs(shifts);
      if (shifts > SHIFTS - SNAPSHOTS) begin
        check_flops(shifts);
      end
      if (shifts < SHIFTS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          sent[chain][shifts] = next_bit(chain);
          scan_in[chain] = sent[chain][shifts];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong_outputs[chain] != 0) begin
        $display("FAIL chain %0d: scan_out[%0d] wrong at %0d of %0d checked shifts, first after %0d shifts (%b, expected %b)",
                 chain, chain, wrong_outputs[chain], SHIFTS - CHAIN_LENGTH[chain] + 1, first_wrong_shift[chain],
                 first_wrong_value[chain], first_wrong_expected[chain]);
      end
      if (wrong_flop[chain] >= 0) begin
        $display("FAIL chain %0d: flop %0d of %0d (%s) holds %b after %0d shifts, expected %b", chain,
                 wrong_flop[chain], CHAIN_LENGTH[chain], flop_name(chain, wrong_flop[chain]), wrong_flop_value[chain],
                 wrong_flop_shift[chain], wrong_flop_expected[chain]);
      end
      if (wrong_outputs[chain] != 0 || wrong_flop[chain] >= 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains pass, %0d shifts, longest chain %0d", CHAINS, SHIFTS, LONGEST);
    end
    $finish;
  end

endmodule
