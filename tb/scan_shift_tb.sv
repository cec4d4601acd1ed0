// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 16;
  localparam int CHECKED_BITS = 96;
  localparam real SCAN_PERIOD_NS = 10.0;

  int chains;
  int length [MAX_CHAINS];
  bit invert [MAX_CHAINS];
  int longest;
  int shifts;

  // Bits shifted into each chain, oldest first
  bit history [MAX_CHAINS][$];
  bit [31:0] lfsr [MAX_CHAINS];
  int checked [MAX_CHAINS];
  int mismatches [MAX_CHAINS];

  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [31:0] reg_rdata;
  wire [255:0] dma_tdata [4];
  wire [31:0] dma_tkeep [4];
  wire [3:0] dma_tvalid;
  wire [3:0] dma_tlast;
  wire [3:0] dma_tuser;
  wire [3:0] crd_tready;
  wire ing_tready;
  wire reg_ack;

  // Shift mode: every root on scan_clk, functional clocks and inputs still
  tabor_bfu dut (
    .clk_core    (1'b0),
    .clk_pcie    (1'b0),
    .clk_reg     (1'b0),
    .scan_clk    (scan_clk),
    .rst_core_n  (1'b1),
    .rst_pcie_n  (1'b1),
    .rst_reg_n   (1'b1),
    .ing_tvalid  (1'b0),
    .ing_tready  (ing_tready),
    .ing_tdata   (512'd0),
    .ing_tkeep   (64'd0),
    .ing_tlast   (1'b0),
    .dma0_tvalid (dma_tvalid[0]),
    .dma0_tready (1'b0),
    .dma0_tdata  (dma_tdata[0]),
    .dma0_tkeep  (dma_tkeep[0]),
    .dma0_tlast  (dma_tlast[0]),
    .dma0_tuser  (dma_tuser[0]),
    .dma1_tvalid (dma_tvalid[1]),
    .dma1_tready (1'b0),
    .dma1_tdata  (dma_tdata[1]),
    .dma1_tkeep  (dma_tkeep[1]),
    .dma1_tlast  (dma_tlast[1]),
    .dma1_tuser  (dma_tuser[1]),
    .dma2_tvalid (dma_tvalid[2]),
    .dma2_tready (1'b0),
    .dma2_tdata  (dma_tdata[2]),
    .dma2_tkeep  (dma_tkeep[2]),
    .dma2_tlast  (dma_tlast[2]),
    .dma2_tuser  (dma_tuser[2]),
    .dma3_tvalid (dma_tvalid[3]),
    .dma3_tready (1'b0),
    .dma3_tdata  (dma_tdata[3]),
    .dma3_tkeep  (dma_tkeep[3]),
    .dma3_tlast  (dma_tlast[3]),
    .dma3_tuser  (dma_tuser[3]),
    .crd0_tvalid (1'b0),
    .crd0_tready (crd_tready[0]),
    .crd0_tdata  (64'd0),
    .crd1_tvalid (1'b0),
    .crd1_tready (crd_tready[1]),
    .crd1_tdata  (64'd0),
    .crd2_tvalid (1'b0),
    .crd2_tready (crd_tready[2]),
    .crd2_tdata  (64'd0),
    .crd3_tvalid (1'b0),
    .crd3_tready (crd_tready[3]),
    .crd3_tdata  (64'd0),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_write   (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (reg_rdata),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Read the chains
  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS)
      $fatal(1, "scan shift: +chains=N is missing or out of range");
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int inverted;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan shift: +length%0d is missing", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), inverted))
        $fatal(1, "scan shift: +invert%0d is missing", chain);
      invert[chain] = inverted != 0;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // Clock the chains
  initial begin
    #(SCAN_PERIOD_NS / 2);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 2);
    end
  end

  // Return the next bit of a chain's pattern
  function automatic bit next_bit(int chain);
    bit feedback = lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0];
    lfsr[chain] = {lfsr[chain][30:0], feedback};
    return feedback;
  endfunction

  // Drive and check between rising edges
  // After `shifts` rising edges, a chain of length L shows the bit shifted
  // in L edges ago, inverted once for each inverting link.
  initial begin
    bit expected;
    shifts = 0;
    #0;
    for (int chain = 0; chain < chains; chain++) begin
      history[chain].push_back(next_bit(chain));
      scan_in[chain] = history[chain][0];
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shifts", chains, longest, longest + CHECKED_BITS);
    while (shifts < longest + CHECKED_BITS) begin
      @(negedge scan_clk);
      shifts++;
      for (int chain = 0; chain < chains; chain++) begin
        if (shifts >= length[chain] && checked[chain] < CHECKED_BITS) begin
          expected = history[chain][shifts - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("scan shift: chain %0d shift %0d gives %b, expected %b",
                       chain, shifts, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        history[chain].push_back(next_bit(chain));
        scan_in[chain] = history[chain][shifts];
      end
      if (shifts % 256 == 0) $display("scan shift: %0d shifts", shifts);
    end
    report();
  end

  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      bit pass = checked[chain] == CHECKED_BITS && mismatches[chain] == 0;
      $display("scan shift: chain %0d %s, length %0d, %0d bits checked, %0d wrong",
               chain, pass ? "PASS" : "FAIL", length[chain], checked[chain], mismatches[chain]);
      if (!pass) failed++;
    end
    if (failed) begin
      $display("scan shift: FAIL %0d of %0d chains", failed, chains);
      $error("scan shift failed");
    end else begin
      $display("scan shift: PASS");
    end
    $finish;
  endtask

endmodule
