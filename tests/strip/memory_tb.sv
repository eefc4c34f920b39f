`timescale 1ns/1ps

module memory_tb;

  localparam int RANDOM_CYCLES = 40000;

  logic         clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [127:0] write_data = '0;
  logic [127:0] psum_release;
  logic [127:0] psum_strip;
  logic [63:0]  feat_release;
  logic [63:0]  feat_strip;

  // release wrappers, renamed when the file list is built
  release_greip_mem_psum u_psum_release (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (psum_release)
  );

  release_greip_mem_feat u_feat_release (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (feat_release)
  );

  // banked wrappers
  greip_mem_psum u_psum_strip (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (psum_strip)
  );

  greip_mem_feat u_feat_strip (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (feat_strip)
  );

  always #0.5 clk = !clk;

  // reference contents and the word that the last read returns
  logic [127:0] contents [256];
  logic [127:0] expected;
  logic         valid = 1'b0;
  logic         filled = 1'b0;

  int cycles = 0;
  int compared = 0;
  int errors = 0;
  int bank_reads [2] = '{0, 0};
  int bank_writes [2] = '{0, 0};
  int bank_changes = 0;
  int test_mode_requests = 0;
  logic last_bank = 1'b0;

  // read data stays valid from a read until the next write; test_mode
  // requests touch neither wrapper
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable && test_mode) begin
      test_mode_requests <= test_mode_requests + 1;
    end
    if (enable && !test_mode) begin
      if (write) begin
        contents[address] <= write_data;
        bank_writes[address[7]] <= bank_writes[address[7]] + 1;
        valid <= 1'b0;
      end
      else begin
        expected <= contents[address];
        bank_reads[address[7]] <= bank_reads[address[7]] + 1;
        bank_changes <= bank_changes + int'(address[7] != last_bank);
        last_bank <= address[7];
        valid <= 1'b1;
      end
    end
  end

  // compare away from both clock edges
  initial begin
    forever begin
      @(posedge clk);
      #0.25;
      if (valid) begin
        compared++;
        if (psum_strip !== psum_release || feat_strip !== feat_release
            || (filled && (psum_release !== expected || feat_release !== expected[63:0]))) begin
          errors++;
          if (errors <= 5) begin
            $error("cycle %0d: psum strip %h release %h, feat strip %h release %h, expected %h",
                   cycles, psum_strip, psum_release, feat_strip, feat_release, expected);
          end
        end
      end
    end
  end

  task automatic request(input logic request_enable, input logic request_write, input logic [7:0] request_address,
                         input logic request_test_mode = 1'b0);
    @(negedge clk);
    enable = request_enable;
    write = request_write;
    address = request_address;
    test_mode = request_test_mode;
    write_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic read(input logic [7:0] read_address);
    request(1'b1, 1'b0, read_address);
  endtask

  task automatic store(input logic [7:0] store_address);
    request(1'b1, 1'b1, store_address);
  endtask

  task automatic idle(input int count, input logic idle_test_mode = 1'b0);
    repeat (count) begin
      request(1'b0, 1'b0, 8'($urandom), idle_test_mode);
    end
  endtask

  initial begin
    // fill both banks, then read them upward and downward
    for (int word = 0; word < 256; word++) begin
      store(8'(word));
    end
    filled = 1'b1;
    for (int word = 0; word < 256; word++) begin
      read(8'(word));
    end
    for (int word = 255; word >= 0; word--) begin
      read(8'(word));
    end

    // every order of two requests across and within the banks
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        for (int pair = 0; pair < 4; pair++) begin
          logic [7:0] first_address;
          logic [7:0] second_address;
          first_address = {pair[1], 7'($urandom)};
          second_address = {pair[0], 7'($urandom)};
          if (pair == 3 && second[0] == first[0]) begin
            second_address = first_address;
          end
          request(1'b1, first[1], first_address);
          request(1'b1, second[1], second_address);
          read(first_address);
          read(second_address);
          idle(2);
        end
      end
    end

    // a read holds through idle cycles and through test_mode requests
    for (int bank = 0; bank < 2; bank++) begin
      read({bank[0], 7'($urandom)});
      idle(3);
      repeat (8) begin
        request(1'b1, 1'($urandom), 8'($urandom), 1'b1);
      end
      idle(2, 1'b1);
      read({!bank[0], 7'($urandom)});
      idle(2);
    end

    // random requests, test_mode one cycle in eight
    repeat (RANDOM_CYCLES) begin
      case ($urandom_range(9))
        0, 1:    request(1'b0, 1'b0, 8'($urandom), $urandom_range(7) == 0);
        2, 3, 4: request(1'b1, 1'b1, 8'($urandom), $urandom_range(7) == 0);
        default: request(1'b1, 1'b0, 8'($urandom), $urandom_range(7) == 0);
      endcase
    end
    idle(2);

    $display("strip memory: %0d cycles, %0d read words compared, reads %0d/%0d and writes %0d/%0d in banks 0/1, %0d bank changes between reads, %0d test_mode requests",
             cycles, compared, bank_reads[0], bank_reads[1], bank_writes[0], bank_writes[1], bank_changes, test_mode_requests);
    if (errors != 0) begin
      $fatal(1, "STRIP MEMORY FAIL: %0d mismatches", errors);
    end
    $display("STRIP MEMORY PASS");
    $finish;
  end

endmodule
