`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int CHAIN_LIMIT = 1000;

  logic core_clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs held low; the scan flops ignore D while shifting
  viewport_splitter dut (
    .core_clk(core_clk),
    .core_rst_n(1'b0),
    .axi_aclk(axi_aclk),
    .axi_aresetn(1'b0),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .primitive_valid(1'b0),
    .primitive_ready(),
    .primitive_data('0),
    .copy0_valid(),
    .copy0_data(),
    .copy0_credit(1'b0),
    .copy1_valid(),
    .copy1_data(),
    .copy1_credit(1'b0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr('0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata('0),
    .axi_wstrb('0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr('0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp()
  );

  int length [CHAINS];
  int invert [CHAINS];
  int measured [CHAINS];
  int errors [CHAINS];

  // 0011 repeated until the chain is full, then a one walking through it
  function automatic logic pattern(int chain, int cycle);
    if (cycle < length[chain]) begin
      return cycle % 4 >= 2;
    end
    return cycle == length[chain];
  endfunction

  initial begin
    int longest;
    int cycles;
    int value;
    int failures;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // icarus reads plusargs into plain variables only
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift: FAIL no length given for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan_shift: FAIL no inversion given for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      measured[chain] = -1;
      errors[chain] = 0;
    end
    cycles = 2 * longest + 8;

    // both clocks at 10 ns, rising together; inputs change with the falling edge, outputs are read before the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_clk = 1'b0;
      axi_aclk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && scan_out[chain] !== 1'bx) begin
          measured[chain] = cycle;
        end
        if (cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain]) ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      #1;
      core_clk = 1'b1;
      axi_aclk = 1'b1;
      #5;
    end

    // the first defined bit at scan_out measures the length, since every flop starts unknown
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d flops in the database, %0d measured, %0d bits wrong of %0d",
               chain, length[chain], measured[chain], errors[chain], cycles - length[chain]);
      if (measured[chain] < 0) begin
        $display("scan_shift: FAIL chain %0d: scan_out stayed unknown for %0d cycles", chain, cycles);
        failures++;
      end else if (measured[chain] != length[chain]) begin
        $display("scan_shift: FAIL chain %0d: measured %0d flops, the database has %0d", chain, measured[chain], length[chain]);
        failures++;
      end
      if (measured[chain] > CHAIN_LIMIT) begin
        $display("scan_shift: FAIL chain %0d: %0d flops, over %0d", chain, measured[chain], CHAIN_LIMIT);
        failures++;
      end
      if (errors[chain] > 0) begin
        $display("scan_shift: FAIL chain %0d: %0d bits wrong at scan_out", chain, errors[chain]);
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1);
    end
    $display("scan_shift: PASS %0d cycles", cycles);
    $finish;
  end

endmodule
