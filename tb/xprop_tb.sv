// Four-state control output testbench
`timescale 1ns/1ps

module xprop_tb;

  localparam int HOSTS = 4;
  localparam int FRAMES = 6;
  localparam int RUN_CYCLES = 3000;
  localparam int WAIT_LIMIT = 400;
  localparam logic [15:0] CONFIG = 16'h0000;
  localparam logic [15:0] ENABLE = 16'h0004;
  localparam logic [15:0] BAD_FRAMES = 16'h0008;

  logic clk_core = 1'b0;
  logic clk_pcie = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pcie_n = 1'b0;
  logic rst_reg_n = 1'b0;
  bit out_of_reset = 1'b0;

  logic ing_tvalid = 1'b0;
  wire ing_tready;
  logic [511:0] ing_tdata = '0;
  logic ing_tlast = 1'b0;

  logic [HOSTS-1:0] dma_tready = '0;
  wire [HOSTS-1:0] dma_tvalid;
  wire [HOSTS-1:0] dma_tlast;
  wire [HOSTS-1:0] dma_tuser;
  wire [255:0] dma_tdata [HOSTS];
  wire [31:0] dma_tkeep [HOSTS];

  logic [HOSTS-1:0] crd_tvalid = '0;
  wire [HOSTS-1:0] crd_tready;
  logic [63:0] crd_tdata = '0;

  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  int core_cycles = 0;
  int unknowns = 0;
  int beats [HOSTS] = '{default: 0};
  int functions;

  tabor_bfu dut (
    .clk_core    (clk_core),
    .clk_pcie    (clk_pcie),
    .clk_reg     (clk_reg),
    .scan_clk    (1'b0),
    .rst_core_n  (rst_core_n),
    .rst_pcie_n  (rst_pcie_n),
    .rst_reg_n   (rst_reg_n),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ing_tready),
    .ing_tdata   (ing_tdata),
    .ing_tkeep   (64'd0),
    .ing_tlast   (ing_tlast),
    .dma0_tvalid (dma_tvalid[0]),
    .dma0_tready (dma_tready[0]),
    .dma0_tdata  (dma_tdata[0]),
    .dma0_tkeep  (dma_tkeep[0]),
    .dma0_tlast  (dma_tlast[0]),
    .dma0_tuser  (dma_tuser[0]),
    .dma1_tvalid (dma_tvalid[1]),
    .dma1_tready (dma_tready[1]),
    .dma1_tdata  (dma_tdata[1]),
    .dma1_tkeep  (dma_tkeep[1]),
    .dma1_tlast  (dma_tlast[1]),
    .dma1_tuser  (dma_tuser[1]),
    .dma2_tvalid (dma_tvalid[2]),
    .dma2_tready (dma_tready[2]),
    .dma2_tdata  (dma_tdata[2]),
    .dma2_tkeep  (dma_tkeep[2]),
    .dma2_tlast  (dma_tlast[2]),
    .dma2_tuser  (dma_tuser[2]),
    .dma3_tvalid (dma_tvalid[3]),
    .dma3_tready (dma_tready[3]),
    .dma3_tdata  (dma_tdata[3]),
    .dma3_tkeep  (dma_tkeep[3]),
    .dma3_tlast  (dma_tlast[3]),
    .dma3_tuser  (dma_tuser[3]),
    .crd0_tvalid (crd_tvalid[0]),
    .crd0_tready (crd_tready[0]),
    .crd0_tdata  (crd_tdata),
    .crd1_tvalid (crd_tvalid[1]),
    .crd1_tready (crd_tready[1]),
    .crd1_tdata  (crd_tdata),
    .crd2_tvalid (crd_tvalid[2]),
    .crd2_tready (crd_tready[2]),
    .crd2_tdata  (crd_tdata),
    .crd3_tvalid (crd_tvalid[3]),
    .crd3_tready (crd_tready[3]),
    .crd3_tdata  (crd_tdata),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Clocks with unrelated phases
  always #0.4165 clk_core = ~clk_core;
  initial begin
    #0.37;
    forever #0.5 clk_pcie = ~clk_pcie;
  end
  initial begin
    #1.91;
    forever #2.5 clk_reg = ~clk_reg;
  end

  // Flag an unknown control output
  task automatic flag(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) $display("xprop: %s is %b at %0t", name, value, $time);
    end
  endtask

  // Check the control outputs at each clock once every reset has ended
  always @(negedge clk_core) begin
    if (out_of_reset) begin
      core_cycles++;
      flag("ing_tready", ing_tready);
      for (int host = 0; host < HOSTS; host++) begin
        flag($sformatf("dma%0d_tvalid", host), dma_tvalid[host]);
        flag($sformatf("dma%0d_tlast", host), dma_tlast[host]);
        flag($sformatf("dma%0d_tuser", host), dma_tuser[host]);
      end
    end
  end

  always @(negedge clk_pcie) begin
    if (out_of_reset) begin
      for (int host = 0; host < HOSTS; host++) flag($sformatf("crd%0d_tready", host), crd_tready[host]);
    end
  end

  always @(negedge clk_reg) begin
    if (out_of_reset) flag("reg_ack", reg_ack);
  end

  // Take DMA beats, with each host's ready toggling in its own pattern
  always @(posedge clk_core) begin
    for (int host = 0; host < HOSTS; host++) begin
      if (dma_tvalid[host] === 1'b1 && dma_tready[host] === 1'b1) beats[host]++;
    end
    dma_tready <= out_of_reset ? 4'(($urandom & 32'hf) | 32'h1) : '0;
  end

  // Register access by four-phase handshake
  task automatic register_access(input bit write, input logic [15:0] address,
                                 input logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    do begin
      @(posedge clk_reg);
      if (++waited > WAIT_LIMIT) $fatal(1, "xprop: no acknowledge at 0x%04h", address);
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge clk_reg);
      if (++waited > 2 * WAIT_LIMIT) $fatal(1, "xprop: acknowledge stuck at 0x%04h", address);
    end while (reg_ack !== 1'b0);
  endtask

  // Return credits for one ring of every host
  task automatic post_credits(input int ring, input int count);
    for (int host = 0; host < HOSTS; host++) begin
      int waited = 0;
      @(posedge clk_pcie);
      crd_tdata <= 64'(ring) | (64'(count) << 16);
      crd_tvalid[host] <= 1'b1;
      do begin
        @(posedge clk_pcie);
        if (++waited > WAIT_LIMIT) $fatal(1, "xprop: credit stream %0d never ready", host);
      end while (crd_tready[host] !== 1'b1);
      crd_tvalid[host] <= 1'b0;
    end
  endtask

  // Send one ingress beat and wait for it to be taken
  task automatic ingress_beat(input logic [511:0] data, input bit last);
    int waited = 0;
    ing_tdata <= data;
    ing_tlast <= last;
    ing_tvalid <= 1'b1;
    do begin
      @(posedge clk_core);
      if (++waited > WAIT_LIMIT) $fatal(1, "xprop: ingress beat never taken");
    end while (ing_tready !== 1'b1);
  endtask

  // Send a frame to the first function of every host
  task automatic send_frame(input int length);
    logic [511:0] meta = '0;
    int payload = (length + 63) / 64;
    meta[15:0] = 16'(length);
    for (int host = 0; host < HOSTS; host++) meta[64 + host * functions] = 1'b1;
    ingress_beat(meta, payload == 0);
    for (int beat = 0; beat < payload; beat++) begin
      ingress_beat({16{$urandom}}, beat == payload - 1);
    end
    ing_tvalid <= 1'b0;
    ing_tlast <= 1'b0;
  endtask

  initial begin
    logic [31:0] value;

    // Hold every reset for 20 cycles of clk_reg
    $display("xprop: resets asserted");
    #100;
    rst_pcie_n = 1'b1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    out_of_reset = 1'b1;
    $display("xprop: resets released at %0t, checking control outputs", $time);

    // Read the size and enable the hosts
    register_access(1'b0, CONFIG, '0, value);
    functions = value[5:0];
    $display("xprop: CONFIG reads %h, %0d functions per host", value, functions);
    if (functions < 1 || functions > 32) $fatal(1, "xprop: CONFIG gives %0d functions", functions);
    register_access(1'b1, ENABLE, 32'hf, value);
    post_credits(0, 64);
    repeat (100) @(posedge clk_core);

    // Send frames of one to five payload cells, then one of length 0
    for (int frame = 0; frame < FRAMES; frame++) begin
      send_frame(frame == FRAMES - 1 ? 0 : 48 + 64 * frame);
      repeat (frame * 3) @(posedge clk_core);
    end
    $display("xprop: %0d frames sent", FRAMES);

    // Let the hosts drain
    while (core_cycles < RUN_CYCLES) @(posedge clk_core);
    register_access(1'b0, BAD_FRAMES, '0, value);
    $display("xprop: BAD_FRAMES reads %h", value);

    // Judge the run
    for (int host = 0; host < HOSTS; host++) $display("xprop: host %0d took %0d beats", host, beats[host]);
    if (unknowns) begin
      $display("xprop: FAIL %0d unknown control outputs in %0d cycles", unknowns, core_cycles);
      $error("xprop failed");
    end else if (beats.sum() == 0 || $isunknown(value)) begin
      $display("xprop: FAIL no DMA beat left the block, or BAD_FRAMES is unknown");
      $error("xprop failed");
    end else begin
      $display("xprop: PASS %0d cycles, no control output unknown after reset", core_cycles);
    end
    $finish;
  end

endmodule
