`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Each phase is longer than the longest chain the specification allows,
  // so the measured lengths do not depend on the traced ones.
  localparam int FLUSH = 1024;
  localparam int WALK = 1024;
  localparam int PATTERN = 1024 + 64;
  localparam int CYCLES = FLUSH + 1 + WALK + PATTERN;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // scan shift runs at 10 ns
  always #5 clk = ~clk;

  // zeros, a walking one, zeros, then 1100 repeated
  function automatic logic stimulus(int cycle);
    if (cycle < FLUSH) begin
      return 1'b0;
    end
    if (cycle == FLUSH) begin
      return 1'b1;
    end
    if (cycle <= FLUSH + WALK) begin
      return 1'b0;
    end
    return ((cycle - FLUSH - WALK - 1) % 4) < 2;
  endfunction

  logic flushed [CHAINS];
  int arrival [CHAINS];
  int compared [CHAINS];
  int misses [CHAINS];
  int first_miss [CHAINS];

  // the output read in cycle m carries the input of cycle m - length
  initial begin
    arrival = '{default: -1};
    compared = '{default: 0};
    misses = '{default: 0};
    first_miss = '{default: -1};
    flushed = '{default: 1'bx};

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == FLUSH) begin
          flushed[chain] = scan_out[chain];
        end else if (cycle > FLUSH && arrival[chain] < 0 && !$isunknown(flushed[chain]) &&
                     scan_out[chain] === !flushed[chain]) begin
          arrival[chain] = cycle - FLUSH;
        end
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (stimulus(cycle - LENGTH[chain]) ^ INVERTED[chain])) begin
            misses[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
            end
          end
        end
      end
      scan_in = {CHAINS{stimulus(cycle)}};
    end
    report();
    $finish;
  end

  function automatic string sense(logic inverted);
    return $isunknown(inverted) ? "unknown" : (inverted ? "inverted" : "true");
  endfunction

  task automatic report();
    int measured_total = 0;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string measured;
      string traced;
      measured = arrival[chain] > 0 ? $sformatf("%0d %s", arrival[chain], sense(flushed[chain])) : "no walking one";
      traced = LENGTH[chain] > 0 ? $sformatf("%0d %s", LENGTH[chain], sense(INVERTED[chain])) : "broken";
      if (arrival[chain] > 0) begin
        measured_total += arrival[chain];
      end
      if (LENGTH[chain] > 0 && arrival[chain] == LENGTH[chain] && flushed[chain] === INVERTED[chain] &&
          misses[chain] == 0) begin
        $display("scan shift: chain %0d: %0d flip-flops, %s, %0d bits compared", chain, arrival[chain],
                 sense(flushed[chain]), compared[chain]);
      end else begin
        string bits;
        bits = compared[chain] == 0 ? "no bits compared" :
               misses[chain] == 0 ? $sformatf("all %0d bits right", compared[chain]) :
               $sformatf("%0d of %0d bits wrong from cycle %0d", misses[chain], compared[chain], first_miss[chain]);
        failed++;
        $display("scan shift: chain %0d: MISS, measured %s, traced %s, %s", chain, measured, traced, bits);
      end
    end
    if (measured_total != SCAN_FLOPS) begin
      failed++;
      $display("scan shift: MISS, the chains hold %0d of the netlist's %0d scan flip-flops", measured_total, SCAN_FLOPS);
    end
    if (failed > 0) begin
      $error("scan shift: %0d misses", failed);
    end else begin
      $display("scan shift: passed, %0d chains, %0d flip-flops", CHAINS, measured_total);
    end
  endtask

endmodule
