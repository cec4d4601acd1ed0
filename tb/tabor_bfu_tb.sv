// Tabor-BFU testbench
`timescale 1ns/1ps

module tabor_bfu_tb;
  import tabor_bfu_tb_pkg::*;
  import tabor_bfu_scoreboard_pkg::*;

  localparam int RESET_GRACE = 6;
  localparam int SETTLE_CYCLES = 64;
  localparam int QUIET_CYCLES = 200;
  localparam int TREADY_LOW = 0;
  localparam int TREADY_HIGH = 1;
  localparam int TREADY_RANDOM = 2;

  // Hosts are walked with a variable bound so that the simulator keeps one
  // copy of each loop body.
  int host_count = HOSTS;

  typedef struct packed {
    logic [31:0] gap;
    logic [63:0] data;
  } credit_beat_t;

  typedef struct {
    realtime taken_ns;
    int host;
    int ring;
    int count;
  } credit_record_t;

  // Clocks, resets and test pins
  real core_period_ns = 0.833;
  logic clk_core = 1'b0;
  logic clk_pcie = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pcie_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Ingress stream
  logic ing_tvalid = 1'b0;
  wire ing_tready;
  logic [511:0] ing_tdata = '0;
  logic [63:0] ing_tkeep = '0;
  logic ing_tlast = 1'b0;

  // DMA write streams
  logic [HOSTS-1:0] dma_tready = '0;
  wire [HOSTS-1:0] dma_tvalid;
  wire [HOSTS-1:0] dma_tlast;
  wire [HOSTS-1:0] dma_tuser;
  wire [255:0] dma_tdata [HOSTS];
  wire [31:0] dma_tkeep [HOSTS];

  // Credit streams
  logic [HOSTS-1:0] crd_tvalid = '0;
  wire [HOSTS-1:0] crd_tready;
  logic [63:0] crd_tdata [HOSTS] = '{default: '0};

  // Register port
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;

  tabor_bfu dut (
    .clk_core    (clk_core),
    .clk_pcie    (clk_pcie),
    .clk_reg     (clk_reg),
    .scan_clk    (scan_clk),
    .rst_core_n  (rst_core_n),
    .rst_pcie_n  (rst_pcie_n),
    .rst_reg_n   (rst_reg_n),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ing_tready),
    .ing_tdata   (ing_tdata),
    .ing_tkeep   (ing_tkeep),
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
    .crd0_tdata  (crd_tdata[0]),
    .crd1_tvalid (crd_tvalid[1]),
    .crd1_tready (crd_tready[1]),
    .crd1_tdata  (crd_tdata[1]),
    .crd2_tvalid (crd_tvalid[2]),
    .crd2_tready (crd_tready[2]),
    .crd2_tdata  (crd_tdata[2]),
    .crd3_tvalid (crd_tvalid[3]),
    .crd3_tready (crd_tready[3]),
    .crd3_tdata  (crd_tdata[3]),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  tabor_bfu_scoreboard sb = new();
  string test_name = "workload";
  int unsigned seed = 1;
  int F = 16;
  longint core_cycle = 0;
  realtime core_edge_ns = 0.0;
  longint watchdog_cycle = 400000;
  int unsigned rng_main = 32'h1;
  int unsigned rng_core = 32'h2;
  int unsigned rng_pcie = 32'h3;

  // Reset tracking
  int core_low_edges = 0;
  int core_high_edges = 0;
  int pcie_low_edges = 0;
  int pcie_high_edges = 0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  realtime core_fall_ns = 0.0;
  realtime pcie_fall_ns = 0.0;

  // Ingress driver
  int ingress_queue [$];
  int ing_frame = -1;
  int ing_beat = 0;
  int ing_gap_left = 0;
  bit ing_prev_tvalid = 1'b0;
  bit ing_prev_tready = 1'b0;
  int ing_wait = 0;
  bit measure_ingress = 1'b0;
  longint ing_first_take = -1;
  longint ing_last_take = -1;
  longint ing_takes = 0;
  longint ing_last_beat = 0;

  // Pauses inside frames, by frame index
  int pause_beat [int];
  int pause_cycles [int];

  // DMA ports
  int tready_mode [HOSTS] = '{default: TREADY_HIGH};
  int tready_percent [HOSTS] = '{default: 50};
  logic [HOSTS-1:0] prev_valid = '0;
  logic [HOSTS-1:0] prev_ready = '0;
  logic [255:0] prev_data [HOSTS] = '{default: '0};
  logic [31:0] prev_keep [HOSTS] = '{default: '0};
  logic [HOSTS-1:0] prev_last = '0;
  logic [HOSTS-1:0] prev_user = '0;
  longint beat_first_cycle [HOSTS] = '{default: 0};
  int dma_quiet = 0;

  // Credit driver
  credit_beat_t credit_queue [HOSTS][$];
  logic [HOSTS-1:0] credit_hold = '0;
  int credit_gap_left [HOSTS] = '{default: 0};
  longint credit_last_take = 0;
  credit_record_t credit_log [$];
  int crd_low_run [HOSTS] = '{default: 0};
  realtime pcie_edge_ns = 0.0;

  // Register port
  longint reg_req_cycle = 0;
  longint reg_ack_cycle = 0;
  logic reg_prev_ack = 1'b0;
  logic reg_prev_req = 1'b0;
  logic reg_prev_write = 1'b0;
  logic [31:0] reg_prev_rdata = '0;

  function automatic void fail(string reason);
    sb.fail(reason);
  endfunction

  function automatic int rand_main(int range);
    rng_main = xorshift(rng_main);
    return below(rng_main, range);
  endfunction

  function automatic int rand_core(int range);
    rng_core = xorshift(rng_core);
    return below(rng_core, range);
  endfunction

  function automatic int rand_pcie(int range);
    rng_pcie = xorshift(rng_pcie);
    return below(rng_pcie, range);
  endfunction

  function automatic int add_frame(int length, int last_beat, host_mask_t mask, int gap, logic [HOSTS-1:0] must);
    int index;
    index = sb.add_frame(length, last_beat, mask, gap, must);
    ingress_queue.push_back(index);
    return index;
  endfunction

  function automatic host_mask_t mask_of(int host, logic [MAX_FUNCTIONS-1:0] selected);
    return sb.mask_of(host, selected);
  endfunction

  function automatic logic [MAX_FUNCTIONS-1:0] one_function(int function_number);
    return sb.one_function(function_number);
  endfunction

  // Clocks
  initial begin
    realtime next_edge;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.833;
    next_edge = 0.1;
    forever begin
      #(next_edge - $realtime);
      clk_core = ~clk_core;
      next_edge += core_period_ns / 2.0;
    end
  end

  initial begin
    realtime next_edge;
    next_edge = 0.37;
    forever begin
      #(next_edge - $realtime);
      clk_pcie = ~clk_pcie;
      next_edge += 0.5;
    end
  end

  initial begin
    realtime next_edge;
    next_edge = 1.91;
    forever begin
      #(next_edge - $realtime);
      clk_reg = ~clk_reg;
      next_edge += 2.5;
    end
  end

  always @(negedge rst_core_n) core_fall_ns = $realtime;
  always @(negedge rst_pcie_n) pcie_fall_ns = $realtime;

  // ---------------------------------------------------------------------
  // clk_core: ingress driver, DMA monitor and ready patterns
  // ---------------------------------------------------------------------

  always @(posedge clk_core) begin
    bit new_beat;
    core_cycle++;
    core_edge_ns = $realtime;
    sb.cycle = core_cycle;
    if (core_cycle > watchdog_cycle) fail($sformatf("watchdog: test %s still running", test_name));

    // Reset state
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) sb.core_reset();
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end

    // Ingress ready rules
    if (core_low_edges > RESET_GRACE && ing_tready !== 1'b0) fail("ing_tready is not low in reset");
    if (rst_core_n && core_high_edges > RESET_GRACE && $isunknown(ing_tready)) fail("ing_tready is unknown");
    if (rst_core_n && core_high_edges > 2) begin
      if (ing_prev_tvalid && ing_prev_tready && ing_tvalid && ing_tready !== 1'b1)
        sb.rate_fail("ing_tready fell while ing_tvalid was high");
      if (core_high_edges > 12 && ing_tvalid && ing_tready !== 1'b1) begin
        ing_wait++;
        if (ing_wait > 4) sb.rate_fail($sformatf("ing_tready stayed low %0d cycles after ing_tvalid rose", ing_wait));
      end else begin
        ing_wait = 0;
      end
    end else begin
      ing_wait = 0;
    end

    // Ingress beat taken
    new_beat = 1'b0;
    if (ing_tvalid && ing_tready === 1'b1) begin
      ing_last_beat = core_cycle;
      if (measure_ingress) begin
        if (ing_first_take < 0) ing_first_take = core_cycle;
        ing_last_take = core_cycle;
        ing_takes++;
      end
      if (sb.ingress_take(ing_frame, ing_beat, !rst_core_n)) begin
        ing_frame = -1;
      end else begin
        ing_beat++;
        if (pause_beat.exists(ing_frame) && pause_beat[ing_frame] == ing_beat) ing_gap_left = pause_cycles[ing_frame];
      end
      new_beat = 1'b1;
    end
    if (!rst_core_n && ing_frame >= 0 && ing_beat > 0) begin
      sb.abandon(ing_frame);
      ing_frame = -1;
    end
    ing_prev_tvalid = ing_tvalid;
    ing_prev_tready = ing_tready === 1'b1;

    // Next ingress beat
    if (ing_frame < 0 && ingress_queue.size() > 0) begin
      ing_frame = ingress_queue.pop_front();
      ing_beat = 0;
      ing_gap_left = sb.frames[ing_frame].gap;
      new_beat = 1'b1;
    end
    if (ing_frame >= 0 && ing_gap_left > 0) begin
      ing_gap_left--;
      ing_tvalid <= 1'b0;
      ing_tdata <= {16{junk_word(rand_core(1 << 30), 0)}};
      ing_tlast <= rand_core(2);
    end else if (ing_frame >= 0 && (new_beat || !ing_tvalid)) begin
      ing_tvalid <= 1'b1;
      ing_tdata <= sb.ingress_data(ing_frame, ing_beat);
      ing_tlast <= (ing_beat == sb.beats_of(ing_frame) - 1);
      ing_tkeep <= {junk_word(rand_core(1 << 30), 1), junk_word(rand_core(1 << 30), 2)};
    end else if (ing_frame < 0) begin
      ing_tvalid <= 1'b0;
      ing_tdata <= {16{junk_word(rand_core(1 << 30), 3)}};
      ing_tlast <= rand_core(2);
    end

    // DMA ports
    if (dma_tvalid != '0 || sb.in_write != '0) dma_quiet = 0;
    else dma_quiet++;
    for (int h = 0; h < host_count; h++) begin
      logic valid;
      valid = dma_tvalid[h];
      if (!rst_core_n || core_high_edges <= 1) begin
        if (core_low_edges > RESET_GRACE && valid !== 1'b0) fail($sformatf("dma%0d_tvalid is not low in reset", h));
        prev_valid[h] = 1'b0;
        prev_ready[h] = 1'b0;
        continue;
      end
      if ($isunknown(valid)) fail($sformatf("dma%0d_tvalid is unknown", h));

      // Held beats stay put
      if (prev_valid[h] && !prev_ready[h]) begin
        if (valid !== 1'b1) fail($sformatf("host %0d withdrew a beat that was not taken", h));
        if (dma_tdata[h] !== prev_data[h] || dma_tkeep[h] !== prev_keep[h] || dma_tlast[h] !== prev_last[h] ||
            dma_tuser[h] !== prev_user[h])
          fail($sformatf("host %0d changed a beat that was not taken", h));
      end else if (valid) begin
        beat_first_cycle[h] = core_cycle;
        sb.dma_shown(h);
      end

      // Beat taken or cycle lost
      if (valid && dma_tready[h]) sb.dma_take(h, dma_tdata[h], dma_tkeep[h], dma_tlast[h], dma_tuser[h], beat_first_cycle[h]);
      else if (!valid && dma_tready[h]) sb.dma_idle(h);
      prev_valid[h] = valid;
      prev_ready[h] = dma_tready[h];
      prev_data[h] = dma_tdata[h];
      prev_keep[h] = dma_tkeep[h];
      prev_last[h] = dma_tlast[h];
      prev_user[h] = dma_tuser[h];
    end

    // Ready patterns
    for (int h = 0; h < host_count; h++) begin
      case (tready_mode[h])
        TREADY_LOW: dma_tready[h] <= 1'b0;
        TREADY_HIGH: dma_tready[h] <= 1'b1;
        default: dma_tready[h] <= rand_core(100) < tready_percent[h];
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // clk_pcie: credit driver
  // ---------------------------------------------------------------------

  always @(posedge clk_pcie) begin
    pcie_edge_ns = $realtime;
    if (!rst_pcie_n) begin
      pcie_low_edges++;
      pcie_high_edges = 0;
    end else begin
      pcie_high_edges++;
      pcie_low_edges = 0;
    end
    for (int h = 0; h < host_count; h++) begin
      bit take;

      // Ready rules
      if ((pcie_low_edges > RESET_GRACE || (!rst_core_n && $realtime - core_fall_ns > 8.0)) && crd_tready[h] !== 1'b0)
        fail($sformatf("crd%0d_tready is not low in reset", h));
      if (rst_pcie_n && rst_core_n && pcie_high_edges > 64 && core_high_edges > 64) begin
        if ($isunknown(crd_tready[h])) fail($sformatf("crd%0d_tready is unknown", h));
        if (crd_tready[h] !== 1'b1) crd_low_run[h]++;
        else crd_low_run[h] = 0;
        if (crd_low_run[h] > 32) fail($sformatf("crd%0d_tready stayed low out of reset", h));
      end else begin
        crd_low_run[h] = 0;
      end

      // Beat taken
      take = crd_tvalid[h] && crd_tready[h] === 1'b1;
      if (take) begin
        credit_record_t record;
        sb.credit_taken(h, crd_tdata[h]);
        record.taken_ns = $realtime;
        record.host = h;
        record.ring = int'(crd_tdata[h][4:0]);
        record.count = int'(crd_tdata[h][27:16]);
        credit_log.push_back(record);
        if (credit_log.size() > 512) void'(credit_log.pop_front());
        credit_last_take = core_cycle;
        credit_gap_left[h] = credit_queue[h].size() > 0 ? int'(credit_queue[h][0].gap) : 0;
      end

      // Next beat
      if (take || !crd_tvalid[h]) begin
        if (credit_gap_left[h] > 0) begin
          credit_gap_left[h]--;
          crd_tvalid[h] <= 1'b0;
          crd_tdata[h] <= {junk_word(rand_pcie(1 << 30), 5), junk_word(rand_pcie(1 << 30), 6)};
        end else if (credit_queue[h].size() > 0 && !credit_hold[h]) begin
          credit_beat_t beat;
          beat = credit_queue[h].pop_front();
          crd_tvalid[h] <= 1'b1;
          crd_tdata[h] <= beat.data;
        end else begin
          crd_tvalid[h] <= 1'b0;
          crd_tdata[h] <= {junk_word(rand_pcie(1 << 30), 7), junk_word(rand_pcie(1 << 30), 8)};
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // clk_reg: register port monitor and handshake
  // ---------------------------------------------------------------------

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_high_edges++;
      reg_low_edges = 0;
    end
    if (reg_low_edges > RESET_GRACE && (reg_ack !== 1'b0 || reg_rdata !== '0))
      fail("reg_ack or reg_rdata is not low in reset");
    if (!rst_core_n && $realtime - core_fall_ns > 16.0 && reg_ack !== 1'b0)
      fail("reg_ack is high while the clk_core logic is in reset");
    if (rst_reg_n && reg_high_edges > 1 && rst_core_n && core_high_edges > 64) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (reg_ack && !reg_prev_ack && !reg_prev_req) fail("reg_ack rose without a request");
      if (!reg_ack && reg_prev_ack && reg_prev_req) fail("reg_ack fell while reg_req was high");
      if (reg_ack && reg_prev_ack && !reg_prev_write && reg_rdata !== reg_prev_rdata)
        fail("reg_rdata changed while reg_ack was high");
    end
    reg_prev_ack = reg_ack === 1'b1;
    reg_prev_req = reg_req;
    reg_prev_write = reg_write;
    reg_prev_rdata = reg_rdata;
  end

  // One process runs every handshake, so that each access expands to a few
  // lines where it is called.
  int reg_command = 0;
  int reg_done = 0;
  bit command_write = 1'b0;
  logic [15:0] command_address = '0;
  logic [31:0] command_wdata = '0;
  logic [31:0] command_rdata = '0;

  initial begin
    forever begin
      int waited;
      wait (reg_command != reg_done);
      @(posedge clk_reg);
      reg_write <= command_write;
      reg_addr <= command_address;
      reg_wdata <= command_write ? command_wdata : junk_word(rand_main(1 << 30), 9);
      reg_req <= 1'b1;
      reg_req_cycle = core_cycle;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        if (waited > 200)
          fail($sformatf("register %s at 0x%04h got no acknowledge", command_write ? "write" : "read", command_address));
      end while (reg_ack !== 1'b1);
      reg_ack_cycle = core_cycle;
      command_rdata = reg_rdata;
      reg_req <= 1'b0;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        if (waited > 200) fail($sformatf("reg_ack stayed high after the access at 0x%04h", command_address));
      end while (reg_ack !== 1'b0);
      reg_done = reg_command;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    command_write = write;
    command_address = address;
    command_wdata = wdata;
    reg_command++;
    wait (reg_done == reg_command);
    rdata = command_rdata;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, address, wdata, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, '0, rdata);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected) fail($sformatf("%s at 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic reg_expect_range(input logic [15:0] address, input longint low, input longint high, input string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s at 0x%04h reads %0d, expected %0d to %0d", what, address, value, low, high));
  endtask

  // ---------------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------------

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ingress_idle(input int limit);
    longint start;
    start = core_cycle;
    while (ingress_queue.size() > 0 || ing_frame >= 0) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) fail($sformatf("ingress still busy after %0d cycles", limit));
    end
  endtask

  task automatic wait_credits_landed();
    longint start;
    start = core_cycle;
    forever begin
      bit busy;
      busy = crd_tvalid != '0;
      for (int h = 0; h < HOSTS; h++) if (credit_queue[h].size() > 0 && !credit_hold[h]) busy = 1'b1;
      if (!busy && core_cycle - credit_last_take > SETTLE_CYCLES) break;
      @(posedge clk_core);
      if (core_cycle - start > 100000) fail("credit beats were not taken");
    end
  endtask

  // Wait until every host has gone quiet, then close all frames
  task automatic drain(input int limit);
    longint start;
    wait_ingress_idle(limit);
    wait_credits_landed();
    start = core_cycle;
    while (dma_quiet < QUIET_CYCLES || core_cycle - ing_last_beat < QUIET_CYCLES) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        string busy;
        busy = "";
        for (int h = 0; h < HOSTS; h++)
          if (dma_tvalid[h] || sb.in_write[h]) busy = {busy, $sformatf(" %0d(tready mode %0d)", h, tready_mode[h])};
        fail($sformatf("hosts did not go quiet within %0d cycles:%s", limit, busy));
      end
    end
    sb.close_all();
  endtask

  // ---------------------------------------------------------------------
  // Register helpers that keep the models
  // ---------------------------------------------------------------------

  task automatic post_credit(input int host, input int ring, input int count, input int gap = 0);
    credit_beat_t beat;
    beat.gap = 32'(gap);
    beat.data = {junk_word(rand_main(1 << 30), 10), junk_word(rand_main(1 << 30), 11)};
    beat.data[4:0] = 5'(ring);
    beat.data[27:16] = 12'(count);
    credit_queue[host].push_back(beat);
  endtask

  task automatic post_all_rings(input int host, input int count);
    for (int f = 0; f < F; f++) post_credit(host, f, count);
  endtask

  task automatic wait_host_credit_idle(input logic [HOSTS-1:0] hosts);
    longint start;
    start = core_cycle;
    while ((crd_tvalid & hosts) != '0) begin
      @(posedge clk_core);
      if (core_cycle - start > 100000) fail("credit beat was not taken");
    end
    while (core_cycle - credit_last_take <= SETTLE_CYCLES) @(posedge clk_core);
  endtask

  // Write ENABLE, holding back credits of the hosts that change
  task automatic set_enable(input logic [HOSTS-1:0] value);
    logic [HOSTS-1:0] changed;
    logic [31:0] upper;
    changed = value ^ sb.enable_model;
    credit_hold |= changed;
    wait_host_credit_idle(changed);
    sb.enable_window |= changed;
    for (int h = 0; h < HOSTS; h++) if (changed[h] && !value[h]) sb.last_disable_cycle[h] = core_cycle;
    upper = junk_word(rand_main(1 << 30), 12);
    reg_write_word(ADDR_ENABLE, {upper[31:4], value});
    sb.enable_written(value, changed);
    core_wait(SETTLE_CYCLES);
    credit_hold &= ~changed;
  endtask

  task automatic set_threshold(input int host, input logic [31:0] value);
    reg_write_word(addr_threshold(host), value);
    sb.threshold_model[host] = min_int(int'(value[8:0]), CUTOFF);
  endtask

  // Write CLEAR; call it only while the block is quiet
  task automatic clear_counters(input logic [31:0] bits);
    reg_write_word(ADDR_CLEAR, bits);
    sb.counters_cleared(bits);
  endtask

  task automatic check_ring(input int host, input int f);
    reg_expect_range(addr_drops(host, f), sb.drops_low(host, f), sb.drops_high(host, f), $sformatf("DROPS_%0d_%0d", host, f));
    reg_expect_range(addr_credit(host, f), sb.credit_low(host, f), sb.credit_high(host, f), $sformatf("CREDIT_%0d_%0d", host, f));
  endtask

  task automatic check_host_registers(input int host);
    reg_expect_range(addr_cutoffs(host), sb.cutoffs_low(host), sb.cutoffs_high(host), $sformatf("CUTOFFS_%0d", host));
    reg_expect(addr_threshold(host), 32'(sb.threshold_model[host]), $sformatf("THRESHOLD_%0d", host));
  endtask

  // Read the counters back against the models; the block must be quiet
  task automatic check_counters(input string when, input bit full);
    if (full) $display("bench: %s: checking counters of every ring", when);
    else $display("bench: %s: checking counters of active rings", when);
    reg_expect(ADDR_BAD_FRAMES, 32'(sb.bad_model), "BAD_FRAMES");
    reg_expect(ADDR_ENABLE, {28'h0, sb.enable_model}, "ENABLE");
    for (int h = 0; h < HOSTS; h++) begin
      check_host_registers(h);
      for (int f = 0; f < F; f++) begin
        if (!full && !sb.ring_active(h, f) && f != rand_main(F)) continue;
        check_ring(h, f);
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------

  // Line-rate frames for the given hosts in turn, one function each
  task automatic line_traffic(input int cycles, input logic [HOSTS-1:0] hosts, input logic [HOSTS-1:0] must,
                              input int shortest, input int longest);
    int beats;
    int host;
    beats = 0;
    host = 0;
    while (beats < cycles) begin
      int length;
      while (!hosts[host]) host = (host + 1) % HOSTS;
      length = shortest + rand_main(longest - shortest + 1);
      void'(add_frame(length, GOOD, mask_of(host, one_function(rand_main(F))), 0, must & (4'b1 << host)));
      beats += 1 + ceil_div(length, 64);
      host = (host + 1) % HOSTS;
    end
  endtask

  task automatic start_block();
    logic [31:0] config_word;
    $display("bench: resets held from time 0");
    #300;
    rst_reg_n = 1'b1;
    #7.3;
    rst_pcie_n = 1'b1;
    #5.1;
    rst_core_n = 1'b1;
    core_wait(40);
    reg_read_word(ADDR_CONFIG, config_word);
    F = int'(config_word[5:0]);
    if (F < 8 || F > 32) fail($sformatf("CONFIG states %0d functions per host", F));
    if (config_word !== {7'h0, 9'd256, 4'h0, 4'd4, 2'h0, 6'(F)}) fail($sformatf("CONFIG reads 0x%08h", config_word));
    sb.set_functions(F);
    $display("bench: CONFIG 0x%08h, %0d functions per host", config_word, F);
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  task automatic test_workload();
    int beats;
    int index;
    real ingress_rate;
    real host_rate;
    real lowest;
    int lengths [9] = '{64, 128, 192, 256, 320, 384, 448, 512, 576};
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 1000);
    wait_credits_landed();

    // Queue sustained traffic
    sb.defer_rate_failures = 1'b1;
    sb.check_rotation_step = 1'b1;
    measure_ingress = 1'b1;
    beats = 0;
    index = 0;
    while (beats < 3600) begin
      int length;
      host_mask_t mask;
      length = (rand_main(10) < 9) ? lengths[rand_main(9)] : 64 + rand_main(513);
      if (index % 2 == 0) begin
        for (int h = 0; h < HOSTS; h++) mask[h] = sb.all_functions;
      end else begin
        for (int h = 0; h < HOSTS; h++) mask[h] = one_function(rand_main(F));
      end
      void'(add_frame(length, GOOD, mask, 0, '0));
      beats += 1 + ceil_div(length, 64);
      index++;
    end
    $display("bench: workload: %0d frames, %0d ingress beats queued", index, beats);
    wait_ingress_idle(20000);
    measure_ingress = 1'b0;
    $display("bench: workload: ingress done at cycle %0d, draining hosts", core_cycle);
    drain(40000);

    // Figures
    ingress_rate = real'(ing_takes) / real'(ing_last_take - ing_first_take + 1);
    lowest = 2.0;
    for (int h = 0; h < HOSTS; h++) begin
      host_rate = real'(sb.host_beats[h]) / real'(sb.host_beats[h] + sb.backlog_idle[h]);
      $display("bench: workload: host %0d sent %0d beats, %0d complete writes, %0d cycles lost", h,
               sb.host_beats[h], sb.complete_writes[h], sb.backlog_idle[h]);
      if (host_rate < lowest) lowest = host_rate;
      if (sb.complete_writes[h] < 100) fail($sformatf("host %0d delivered only %0d writes", h, sb.complete_writes[h]));
    end
    $display("FIGURE ingress_beats_per_cycle %0.4f", ingress_rate);
    $display("FIGURE host_beats_per_cycle %0.4f", lowest);
    check_counters("workload", 1'b1);
  endtask

  task automatic test_latency();
    int worst;
    int lengths [4] = '{64, 1500, 64, 1500};
    worst = 0;
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 40);
    wait_credits_landed();
    for (int round = 0; round < 4; round++) begin
      int index;
      host_mask_t mask;
      core_wait(400);
      for (int h = 0; h < HOSTS; h++) mask[h] = (round < 2) ? one_function((3 * h + round) % F) : sb.all_functions;
      index = add_frame(lengths[round], GOOD, mask, 0, 4'hF);
      drain(5000);
      for (int h = 0; h < HOSTS; h++) begin
        int latency;
        latency = int'(sb.frames[index].first_header[h]) - int'(sb.frames[index].accept_cycle);
        $display("bench: latency: %0d bytes, %0d functions, host %0d: %0d cycles", lengths[round],
                 $countones(mask[h]), h, latency);
        if (latency > worst) worst = latency;
      end
    end
    $display("FIGURE header_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) fail($sformatf("header latency %0d cycles from an idle block", worst));
    check_counters("latency", 1'b1);
  endtask

  // DR-1: a host that holds cells is cut off, ingress never waits
  task automatic test_cutoff();
    int index;
    int cut_before;
    int complete_before;
    set_enable(4'hF);
    post_all_rings(0, 4);
    for (int h = 1; h < HOSTS; h++) post_all_rings(h, 300);
    wait_credits_landed();
    sb.cutoff_exact = '{0, 0, 0, 0};

    // Stopped host
    $display("bench: cutoff: host 0 stopped for 2000 cycles under a 1500-byte frame");
    tready_mode[0] = TREADY_LOW;
    index = add_frame(1500, GOOD, mask_of(0, sb.all_functions), 0, '0);
    line_traffic(2200, 4'b1110, 4'b1110, 64, 1536);
    while (!sb.frames[index].accepted) @(posedge clk_core);
    while (core_cycle < sb.frames[index].accept_cycle + 2000) @(posedge clk_core);
    if (dma_tvalid[0] !== 1'b1 || sb.in_write[0]) fail("host 0 does not hold its header beat");
    tready_mode[0] = TREADY_HIGH;
    drain(20000);
    if (sb.cut_writes[0] != 1 || sb.complete_writes[0] != 0)
      fail($sformatf("host 0 made %0d cut and %0d complete writes, expected one cut write", sb.cut_writes[0], sb.complete_writes[0]));
    sb.cutoff_exact[0] = 1;
    check_counters("cutoff, stopped host", 1'b1);

    // Slow host
    $display("bench: cutoff: host 0 running under a 1500-byte frame for every function");
    cut_before = sb.cut_writes[0];
    complete_before = sb.complete_writes[0];
    index = add_frame(1500, GOOD, mask_of(0, sb.all_functions), 0, '0);
    line_traffic(1500, 4'b1110, 4'b1110, 64, 1536);
    drain(20000);
    // The cut-off may fall between two copies, and then no terminating beat is owed.
    if (sb.cut_writes[0] - cut_before > 1) fail($sformatf("host 0 made %0d cut writes, expected at most one", sb.cut_writes[0] - cut_before));
    if (sb.complete_writes[0] - complete_before < 2 || sb.complete_writes[0] - complete_before > F - 1)
      fail($sformatf("host 0 completed %0d copies before its cut-off", sb.complete_writes[0] - complete_before));
    sb.cutoff_exact[0] = 2;
    check_counters("cutoff, slow host", 1'b1);
  endtask

  // Frames for host 1 alone from cell `cells` up to cell `target`, counted
  // from the metadata cell of the first frame, back to back
  task automatic fill_for_host1(input int cells, input int target);
    int longest;
    longest = 1 + ceil_div(L_MAX, 64);
    while (cells < target) begin
      int span;
      span = target - cells;
      if (span > longest) span = (span == longest + 1) ? longest - 1 : longest;
      void'(add_frame(64 * (span - 1) - rand_main(64), GOOD, mask_of(1, one_function(rand_main(F))), 0, 4'b0010));
      cells += span;
    end
  endtask

  // One frame for host 0 right after its cut-off
  // Host 0 holds the header of a 1,536-byte frame A with `queued` - 1 frames
  // of two cells behind it, and frames for host 1 alone then carry W - R_0
  // to C. Frame X for host 0 follows, its metadata beat taken k cycles after
  // the beat that brought the lag to C, while the block still empties the
  // old queue. The cut-off has emptied the queue, so X must be admitted.
  // With `one_credit` set, ring 0 of host 0 holds a single credit, which A
  // takes. The refund of A lands at the end of cycle t + 2, where t is the
  // cut-off's cycle, and X is judged in cycle t + k - 1. X is therefore
  // dropped for k up to 3 and admitted from k = 4 on.
  task automatic drain_admission_episode(input int queued, input int k, input bit one_credit = 1'b0);
    string episode;
    int first;
    int frame_x;
    int cells;
    int rings;
    bit admit_x;
    int ring_zero;
    longint reach_cycle;
    longint beats_before;
    int cut_before;
    int complete_before;
    logic [31:0] cutoffs;
    logic [31:0] drops [MAX_FUNCTIONS];
    logic [31:0] credits [MAX_FUNCTIONS];
    int expected_drops [MAX_FUNCTIONS];
    int expected_credits [MAX_FUNCTIONS];
    int posted = 3000;
    episode = $sformatf("%0d queued, k = %0d%s", queued, k, one_credit ? ", one credit in ring 0" : "");
    admit_x = !one_credit || k >= 4;

    // Start from fresh rings and counters
    set_enable(4'b1100);
    set_enable(4'hF);
    ring_zero = one_credit ? 1 : posted;
    post_credit(0, 0, ring_zero);
    for (int f = 1; f < F; f++) post_credit(0, f, posted);
    post_all_rings(1, posted);
    wait_credits_landed();
    clear_counters(32'h3);
    tready_mode[0] = TREADY_LOW;
    beats_before = sb.host_beats[0];
    cut_before = sb.cut_writes[0];
    complete_before = sb.complete_writes[0];

    // Queue A and the short frames behind it
    first = add_frame(L_MAX, GOOD, mask_of(0, one_function(0)) | mask_of(1, one_function(0)), 0, 4'b0010);
    cells = 1 + ceil_div(L_MAX, 64);
    for (int i = 1; i < queued; i++) begin
      void'(add_frame(64, GOOD, mask_of(0, one_function(i % F)) | mask_of(1, one_function(i % F)), 0, 4'b0010));
      cells += 2;
    end

    // Fill with host 1 frames up to X
    // Every beat is taken back to back, so the lag reaches C with cell C - 1
    // counted from A, and X's metadata beat is cell C - 1 + k.
    fill_for_host1(cells, CUTOFF - 1 + k);
    frame_x = add_frame(64, GOOD, mask_of(0, one_function(0)), 0, '0);
    wait_ingress_idle(2000);
    reach_cycle = sb.frames[first].accept_cycle + CUTOFF - 1;
    if (sb.frames[frame_x].accept_cycle != reach_cycle + k)
      fail($sformatf("drain: %s: X taken at cycle %0d, expected %0d, so ingress paused", episode,
                     sb.frames[frame_x].accept_cycle, reach_cycle + k));

    // Release host 0 behind the held header of A
    core_wait(100);
    if (dma_tvalid[0] !== 1'b1 || sb.in_write[0] || dma_tdata[0][20:0] !== 21'(L_MAX) || beat_first_cycle[0] >= reach_cycle)
      fail($sformatf("drain: %s: host 0 does not hold the header of A", episode));
    tready_mode[0] = TREADY_HIGH;
    drain(5000);

    // Read the counters of host 0
    rings = min_int(F, queued);
    reg_read_word(addr_cutoffs(0), cutoffs);
    for (int f = 0; f < rings; f++) begin
      reg_read_word(addr_drops(0, f), drops[f]);
      reg_read_word(addr_credit(0, f), credits[f]);
      expected_drops[f] = (f == 0) ? 1 : 0;
      expected_credits[f] = posted;
    end
    for (int i = 1; i < queued; i++) expected_drops[i % F]++;
    expected_drops[0] += admit_x ? 0 : 1;
    expected_credits[0] = ring_zero - (admit_x ? 1 : 0);
    $display("bench: drain: %s: host 0 sent %0d beats, %0d cut and %0d complete writes, CUTOFFS_0 %0d, DROPS_0_0 %0d, CREDIT_0_0 %0d",
             episode, sb.host_beats[0] - beats_before, sb.cut_writes[0] - cut_before,
             sb.complete_writes[0] - complete_before, cutoffs, drops[0], credits[0]);

    // Expect A cut short, then X complete or dropped
    if (admit_x && sb.frames[frame_x].complete[0] != one_function(0))
      fail($sformatf("drain: %s: host 0 did not deliver X (frame %0d) after its cut-off", episode, frame_x));
    if (!admit_x && sb.frames[frame_x].complete[0] != '0)
      fail($sformatf("drain: %s: host 0 delivered X (frame %0d) before the refund landed", episode, frame_x));
    if (sb.cut_writes[0] - cut_before != 1 || sb.complete_writes[0] - complete_before != int'(admit_x) ||
        sb.host_beats[0] - beats_before != (admit_x ? 5 : 2))
      fail($sformatf("drain: %s: host 0 made %0d cut and %0d complete writes in %0d beats, expected 1 and %0d in %0d",
                     episode, sb.cut_writes[0] - cut_before, sb.complete_writes[0] - complete_before,
                     sb.host_beats[0] - beats_before, admit_x, admit_x ? 5 : 2));

    // Expect exact counts
    // Only X keeps its credit, because the cut-off refunds every copy that
    // it drops.
    if (cutoffs != 1) fail($sformatf("drain: %s: CUTOFFS_0 reads %0d, expected 1", episode, cutoffs));
    for (int f = 0; f < rings; f++) begin
      if (drops[f] != expected_drops[f])
        fail($sformatf("drain: %s: DROPS_0_%0d reads %0d, expected %0d", episode, f, drops[f], expected_drops[f]));
      if (credits[f] != expected_credits[f])
        fail($sformatf("drain: %s: CREDIT_0_%0d reads %0d, expected %0d", episode, f, credits[f], expected_credits[f]));
    end
    sb.cutoff_exact[0] = 1;
  endtask

  // Wait for a clk_core edge that comes `lag_ns` to `lag_ns` + 0.17 ns after
  // a clk_pcie edge, and return its cycle and that clk_pcie edge
  // At the default periods the phase moves by 0.167 ns a cycle, so the wait
  // takes at most six cycles. The edge times are read 0.05 ns after the
  // edge, once both clock processes have run.
  task automatic align_to_pcie(input real lag_ns, output longint cycle, output realtime pcie_ns);
    realtime phase;
    int tries;
    tries = 0;
    do begin
      @(posedge clk_core);
      #0.05;
      phase = core_edge_ns - pcie_edge_ns;
      tries++;
    end while ((phase < lag_ns || phase >= lag_ns + 0.17) && tries < 64);
    cycle = core_cycle;
    pcie_ns = pcie_edge_ns;
  endtask

  // Refund of a cut-off into a full ring beside a full credit beat
  // Ring 0 of host 0 is saturated, A and three 64-byte frames for function 0
  // take four credits, and a beat taken before the cut-off fills the ring
  // again. A beat of 4,095 credits is then taken 4 to 5 ns before the
  // cut-off's cycle t, one clk_pcie cycle later for each `step`. Where it
  // lands with the refund of four, the counter sums to 8,194 and must still
  // read 4,095. X, sent once both have landed, must be admitted.
  task automatic refund_saturation_episode(input real lag_ns, input int step);
    string episode;
    int first;
    int third;
    int last_fill;
    int frame_x;
    longint cutoff_cycle;
    longint align_cycle;
    realtime align_pcie_ns;
    realtime queue_ns;
    longint beats_before;
    int cut_before;
    int complete_before;
    logic [31:0] cutoffs;
    logic [31:0] drops;
    logic [31:0] credits;
    episode = $sformatf("full ring, phase %0.1f ns, step %0d", lag_ns, step);

    // Start from a saturated ring 0
    set_enable(4'b1100);
    set_enable(4'hF);
    post_credit(0, 0, CREDIT_MAX);
    post_credit(0, 0, CREDIT_MAX);
    post_all_rings(1, 3000);
    wait_credits_landed();
    clear_counters(32'h3);
    tready_mode[0] = TREADY_LOW;
    beats_before = sb.host_beats[0];
    cut_before = sb.cut_writes[0];
    complete_before = sb.complete_writes[0];

    // Queue A, three frames on ring 0 and host 1 frames past the cut-off
    align_to_pcie(lag_ns, align_cycle, align_pcie_ns);
    first = add_frame(L_MAX, GOOD, mask_of(0, one_function(0)) | mask_of(1, one_function(0)), 0, 4'b0010);
    for (int i = 0; i < 3; i++) third = add_frame(64, GOOD, mask_of(0, one_function(0)) | mask_of(1, one_function(0)), 0, 4'b0010);
    fill_for_host1(1 + ceil_div(L_MAX, 64) + 3 * 2, CUTOFF + 8);
    last_fill = sb.frames.size() - 1;

    // Fill ring 0 again after the four admissions
    while (!sb.frames[third].accepted) @(posedge clk_core);
    core_wait(2);
    post_credit(0, 0, CREDIT_MAX);

    // Queue the full beat around the refund
    // The beat is queued halfway between two clk_pcie edges, so it is shown
    // at the next edge and taken at the one after. Its edge is counted from
    // the clk_pcie edge before the aligned cycle and not from cycle t, because
    // t lies anywhere in a 0.17 ns window and a count from it could move the
    // beat by a whole clk_pcie cycle from one step to the next.
    cutoff_cycle = sb.frames[first].accept_cycle + CUTOFF + 1;
    while (core_cycle < cutoff_cycle - 12) @(posedge clk_core);
    queue_ns = align_pcie_ns + 0.5 + $floor((cutoff_cycle - align_cycle) * core_period_ns + lag_ns - 6.0) + step;
    if (queue_ns > $realtime) #(queue_ns - $realtime);
    post_credit(0, 0, CREDIT_MAX);
    while (credit_queue[0].size() > 0 || crd_tvalid[0]) @(posedge clk_core);
    $display("bench: drain: %s: beat taken in cycle t %s %0d", episode, (credit_last_take < cutoff_cycle) ? "-" : "+",
             (credit_last_take < cutoff_cycle) ? cutoff_cycle - credit_last_take : credit_last_take - cutoff_cycle);
    wait_ingress_idle(2000);
    if (sb.frames[last_fill].end_cycle != sb.frames[first].accept_cycle + CUTOFF + 7)
      fail($sformatf("drain: %s: ingress paused before the cut-off", episode));

    // Expect a full ring once the refund and the beat have landed
    core_wait(20);
    reg_read_word(addr_credit(0, 0), credits);
    if (credits != CREDIT_MAX)
      fail($sformatf("drain: %s: CREDIT_0_0 reads %0d after the refund, expected %0d", episode, credits, CREDIT_MAX));

    // Send X and release host 0 behind the held header of A
    frame_x = add_frame(64, GOOD, mask_of(0, one_function(0)), 0, '0);
    wait_ingress_idle(2000);
    core_wait(100);
    if (dma_tvalid[0] !== 1'b1 || sb.in_write[0] || dma_tdata[0][20:0] !== 21'(L_MAX))
      fail($sformatf("drain: %s: host 0 does not hold the header of A", episode));
    tready_mode[0] = TREADY_HIGH;
    drain(5000);

    // Expect A cut short, the three frames dropped and X complete
    reg_read_word(addr_cutoffs(0), cutoffs);
    reg_read_word(addr_drops(0, 0), drops);
    reg_read_word(addr_credit(0, 0), credits);
    $display("bench: drain: %s: host 0 sent %0d beats, %0d cut and %0d complete writes, CUTOFFS_0 %0d, DROPS_0_0 %0d, CREDIT_0_0 %0d",
             episode, sb.host_beats[0] - beats_before, sb.cut_writes[0] - cut_before,
             sb.complete_writes[0] - complete_before, cutoffs, drops, credits);
    if (sb.frames[frame_x].complete[0] != one_function(0))
      fail($sformatf("drain: %s: host 0 did not deliver X (frame %0d) after its cut-off", episode, frame_x));
    if (sb.cut_writes[0] - cut_before != 1 || sb.complete_writes[0] - complete_before != 1 ||
        sb.host_beats[0] - beats_before != 5)
      fail($sformatf("drain: %s: host 0 made %0d cut and %0d complete writes in %0d beats, expected 1 and 1 in 5",
                     episode, sb.cut_writes[0] - cut_before, sb.complete_writes[0] - complete_before,
                     sb.host_beats[0] - beats_before));
    if (cutoffs != 1) fail($sformatf("drain: %s: CUTOFFS_0 reads %0d, expected 1", episode, cutoffs));
    if (drops != 4) fail($sformatf("drain: %s: DROPS_0_0 reads %0d, expected 4", episode, drops));
    if (credits != CREDIT_MAX - 1)
      fail($sformatf("drain: %s: CREDIT_0_0 reads %0d, expected %0d", episode, credits, CREDIT_MAX - 1));
    sb.cutoff_exact[0] = 1;
  endtask

  // Admission while a cut-off empties the queue
  task automatic test_drain_admission();
    int steps [12] = '{1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24};
    int variants [2] = '{1, 15};
    real phases [2] = '{0.0, 0.5};
    set_enable(4'hF);
    sb.cutoff_exact = '{0, 0, 0, 0};
    foreach (variants[v]) begin
      $display("bench: drain: host 0 cut off with %0d %s queued, X at k = 1 to 24", variants[v],
               (variants[v] == 1) ? "descriptor" : "descriptors");
      foreach (steps[i]) drain_admission_episode(variants[v], steps[i]);
      check_counters($sformatf("drain, %0d queued", variants[v]), 1'b0);
    end

    // Refund timing with one credit in ring 0
    foreach (variants[v]) begin
      $display("bench: drain: ring 0 of host 0 with one credit before A, %0d queued, X at k = 1 to 6", variants[v]);
      for (int k = 1; k <= 6; k++) drain_admission_episode(variants[v], k, 1'b1);
      check_counters($sformatf("drain, one credit, %0d queued", variants[v]), 1'b0);
    end

    // Refund into a full ring beside a full credit beat
    // The beat lands with the refund only if it is taken in one particular
    // clk_core cycle. One clk_core cycle in six holds no clk_pcie edge, so
    // the sweep runs at two phases half a clk_pcie cycle apart, which cannot
    // both miss that cycle.
    foreach (phases[p]) begin
      $display("bench: drain: refund of four credits into a full ring 0, clk_core %0.1f ns after clk_pcie, a beat of 4095 credits taken from t - 6 to t + 2",
               phases[p]);
      for (int step = 0; step < 7; step++) refund_saturation_episode(phases[p], step);
      check_counters("drain, full ring", 1'b0);
    end
  endtask

  // DR-3: back-to-back minimum frames spread over the hosts
  task automatic test_rotation();
    int copies [HOSTS][MAX_FUNCTIONS];
    int first;
    set_enable(4'hF);
    sb.cutoff_exact = '{0, 0, 0, 0};

    // Frames first, so that every ring gets the credits it needs
    first = sb.frames.size();
    for (int h = 0; h < HOSTS; h++)
      for (int f = 0; f < MAX_FUNCTIONS; f++) copies[h][f] = 0;
    for (int i = 0; i < 10000; i++) begin
      int host;
      int f;
      host = (i < 5000) ? i % 4 : rand_main(HOSTS);
      f = (i < 5000) ? (i / 4) % F : rand_main(F);
      void'(sb.add_frame(64, GOOD, mask_of(host, one_function(f)), 0, 4'b1 << host));
      copies[host][f]++;
    end
    for (int h = 0; h < HOSTS; h++)
      for (int f = 0; f < F; f++) post_credit(h, f, copies[h][f] + 10);
    wait_credits_landed();

    $display("bench: rotation: 5000 minimum frames, frame i to host i mod 4, then 5000 to random functions");
    for (int i = first; i < sb.frames.size(); i++) ingress_queue.push_back(i);
    while (ingress_queue.size() > 0) begin
      core_wait(4000);
      $display("bench: rotation: %0d frames taken, writes %0d %0d %0d %0d", sb.accepted_count,
               sb.complete_writes[0], sb.complete_writes[1], sb.complete_writes[2], sb.complete_writes[3]);
    end
    drain(20000);
    check_counters("rotation", 1'b1);
  endtask

  // DR-5: disable each host in turn at random beats
  task automatic test_disable();
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 300);
    wait_credits_landed();
    for (int round = 0; round < 8; round++) begin
      int target;
      int first;
      longint start;
      target = round % HOSTS;
      first = -1;
      for (int h = 0; h < HOSTS; h++) tready_mode[h] = (h == target) ? TREADY_RANDOM : TREADY_HIGH;
      tready_percent[target] = 40 + rand_main(40);

      // Queue a chunk of traffic
      for (int i = 0; i < 48; i++) begin
        int host;
        int length;
        logic [MAX_FUNCTIONS-1:0] functions;
        host = i % 4;
        if (host == target) begin
          length = 64 + rand_main(700);
          functions = one_function(rand_main(F));
          if (rand_main(3) == 0) functions |= one_function(rand_main(F));
          if (first < 0) first = add_frame(length, GOOD, mask_of(host, functions), 8, 4'b1 << host);
          else void'(add_frame(length, GOOD, mask_of(host, functions), 8, '0));
        end else begin
          length = 64 + rand_main(1473);
          void'(add_frame(length, GOOD, mask_of(host, one_function(rand_main(F))), 8, 4'b1 << host));
        end
      end

      // Disable once the first frame for the target is through
      start = core_cycle;
      while (sb.frames[first].complete[target] != sb.frames[first].mask[target]) begin
        @(posedge clk_core);
        if (core_cycle - start > 20000) fail($sformatf("host %0d did not deliver its first frame after enable", target));
      end
      core_wait(20 + rand_main(300));
      $display("bench: disable: round %0d, host %0d disabled at cycle %0d", round, target, core_cycle);
      set_enable(4'hF & ~(4'b1 << target));
      core_wait(50 + rand_main(100));

      // Credits while disabled are discarded
      for (int f = 0; f < F; f += 5) post_credit(target, f, 5);
      wait_credits_landed();
      for (int f = 0; f < F; f += 5)
        reg_expect(addr_credit(target, f), 0, $sformatf("CREDIT_%0d_%0d while disabled", target, f));
      set_enable(4'hF);
      reg_expect(addr_credit(target, rand_main(F)), 0, "CREDIT after enable");
      post_all_rings(target, 100);
      wait_credits_landed();
    end
    for (int h = 0; h < HOSTS; h++) tready_mode[h] = TREADY_HIGH;
    drain(40000);
    check_counters("disable", 1'b1);

    // Disable behind stalled header-only writes
    // The second header waits in the hold register while the reader has
    // already picked the next function, so each drop must land on its own ring.
    $display("bench: disable: host 3 disabled behind held header-only writes");
    tready_mode[3] = TREADY_LOW;
    for (int i = 0; i < 3; i++)
      void'(add_frame(0, -1, mask_of(3, one_function(1) | one_function(2) | one_function(4)), 0, '0));
    wait_ingress_idle(1000);
    core_wait(50);
    set_enable(4'h7);
    core_wait(50);
    tready_mode[3] = TREADY_HIGH;
    drain(5000);
    check_counters("held header-only writes", 1'b1);
    set_enable(4'hF);
  endtask

  task automatic reset_traffic(input int frames_count, input bit must);
    for (int i = 0; i < frames_count; i++) begin
      int host;
      host = rand_main(HOSTS);
      void'(add_frame(64 + rand_main(449), GOOD, mask_of(host, one_function(rand_main(F))), rand_main(3),
                      must ? 4'b1 << host : 4'b0));
    end
  endtask

  task automatic stream_credits(input int beats_per_host);
    for (int h = 0; h < HOSTS; h++)
      for (int i = 0; i < beats_per_host; i++) post_credit(h, rand_main(F), 1 + rand_main(3), 2 + rand_main(4));
  endtask

  // DR-6: each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] value;
    bit access_done;
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 100);
    wait_credits_landed();

    // rst_core_n alone
    $display("bench: resets: rst_core_n in mid-traffic");
    reset_traffic(400, 1'b0);
    stream_credits(300);
    core_wait(300);
    access_done = 1'b0;
    fork
      begin
        reg_write_word(addr_threshold(2), 32'd123);
        access_done = 1'b1;
      end
    join_none

    // Assert the reset before the request can reach the clk_core side, so
    // that the write must be done after the reset rather than wiped by it.
    @(posedge reg_req);
    #0.29;
    rst_core_n = 1'b0;
    core_wait(100);
    #0.13;
    rst_core_n = 1'b1;
    while (!access_done) @(posedge clk_reg);
    sb.threshold_model[2] = 123;
    $display("bench: resets: register write held over rst_core_n is done");
    reg_expect(addr_threshold(2), 123, "THRESHOLD_2 written across rst_core_n");
    wait_ingress_idle(20000);
    wait_credits_landed();
    check_counters("after rst_core_n", 1'b1);

    // An access on every port in the first cycle after rst_core_n
    // Every host is disabled by the reset, so the frame is taken and
    // discarded and the credit beat is discarded at its ring counter. The
    // write puts back the value that the reset cleared.
    $display("bench: resets: rst_core_n again, then a frame, a credit beat and a register write in its first cycle");
    @(posedge clk_core);
    #0.29;
    rst_core_n = 1'b0;
    core_wait(100);
    #0.13;
    rst_core_n = 1'b1;
    begin
      int index;
      longint start;
      index = add_frame(64 + rand_main(449), GOOD, mask_of(rand_main(HOSTS), one_function(rand_main(F))), 0, 4'b0);
      post_credit(rand_main(HOSTS), rand_main(F), 1 + rand_main(3));
      access_done = 1'b0;
      fork
        begin
          reg_write_word(addr_threshold(2), 32'd123);
          access_done = 1'b1;
        end
      join_none
      start = core_cycle;
      while (!sb.frames[index].accepted) begin
        @(posedge clk_core);
        if (core_cycle - start > 200) fail("frame raised with the end of rst_core_n was not taken");
      end
      $display("bench: resets: frame raised with the end of rst_core_n taken after %0d cycles", core_cycle - start);
    end
    while (!access_done) @(posedge clk_reg);
    sb.threshold_model[2] = 123;
    reg_expect(addr_threshold(2), 123, "THRESHOLD_2 written in the first cycle after rst_core_n");
    wait_ingress_idle(20000);
    wait_credits_landed();
    check_counters("after the second rst_core_n", 1'b1);
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 100);
    wait_credits_landed();

    // rst_pcie_n alone
    $display("bench: resets: rst_pcie_n in mid-traffic");
    reset_traffic(400, 1'b1);
    stream_credits(300);
    core_wait(400);
    access_done = 1'b0;
    fork
      begin
        reg_expect(addr_threshold(2), 123, "THRESHOLD_2 read across rst_pcie_n");
        access_done = 1'b1;
      end
    join_none
    @(posedge clk_reg);
    #0.41;
    rst_pcie_n = 1'b0;
    repeat (40) @(posedge clk_pcie);
    #0.17;
    rst_pcie_n = 1'b1;
    while (!access_done) @(posedge clk_reg);
    foreach (credit_log[i]) begin
      if (credit_log[i].taken_ns < pcie_fall_ns - 30.0 || credit_log[i].taken_ns > pcie_fall_ns + 10.0) continue;
      if (credit_log[i].ring < F) sb.credit_slack[credit_log[i].host][credit_log[i].ring] += credit_log[i].count;
    end
    drain(20000);
    check_counters("after rst_pcie_n", 1'b1);
    set_enable(4'h0);
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 100);
    wait_credits_landed();

    // rst_reg_n alone
    $display("bench: resets: rst_reg_n in mid-traffic");
    reset_traffic(300, 1'b1);
    stream_credits(200);
    core_wait(300);
    access_done = 1'b0;
    fork
      begin
        reg_write_word(addr_threshold(1), 32'd77);
        access_done = 1'b1;
      end
    join_none
    repeat (3) @(posedge clk_reg);
    #1.3;
    rst_reg_n = 1'b0;
    repeat (20) @(posedge clk_reg);
    #0.9;
    rst_reg_n = 1'b1;
    while (!access_done) @(posedge clk_reg);
    sb.threshold_model[1] = 77;
    reg_expect(addr_threshold(1), 77, "THRESHOLD_1 written across rst_reg_n");

    // A request in the first clk_reg cycle after rst_reg_n
    @(posedge clk_reg);
    #0.4;
    rst_reg_n = 1'b0;
    repeat (20) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= ADDR_CONFIG;
    reg_req <= 1'b1;
    begin
      int waited;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        if (waited > 200) fail("request raised with the end of rst_reg_n got no acknowledge");
      end while (reg_ack !== 1'b1);
      value = reg_rdata;
      reg_req <= 1'b0;
      while (reg_ack !== 1'b0) @(posedge clk_reg);
    end
    if (value[5:0] != 6'(F) || value[11:8] != 4'd4) fail($sformatf("CONFIG reads 0x%08h after rst_reg_n", value));
    drain(20000);
    check_counters("after rst_reg_n", 1'b1);
  endtask

  // DR-7: bad frames among back-to-back minimum frames
  task automatic test_bad_frames();
    int lengths [15] = '{1500, 1500, 1518, 64, 1536, 0, 0, 2000, 16384, 65535, 300, 100, 1536, 1, 33};
    int lasts [15] = '{22, 1, 1, 1, 24, -1, 2, GOOD, 255, 30, -1, 0, GOOD, GOOD, GOOD};
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 200);
    wait_credits_landed();
    for (int i = 0; i < 15; i++) begin
      host_mask_t neighbours;
      host_mask_t mask;
      for (int h = 0; h < HOSTS; h++) begin
        neighbours[h] = one_function((i + h) % F);
        mask[h] = one_function((2 * i + h) % F);
        if (h % 2 == 1) mask[h] |= one_function((2 * i + h + 5) % F) | one_function((2 * i + h + 9) % F);
      end
      for (int k = 0; k < 3; k++) void'(add_frame(64, GOOD, neighbours, (k == 0) ? 150 : 0, 4'hF));
      void'(add_frame(lengths[i], lasts[i], mask, 0, 4'hF));
      for (int k = 0; k < 3; k++) void'(add_frame(64, GOOD, neighbours, 0, 4'hF));
      $display("bench: bad frames: length %0d with tlast on payload beat %0d queued", lengths[i], lasts[i]);
    end
    drain(40000);

    // Early and late tlast at every buffer position
    $display("bench: bad frames: early and late tlast swept over the buffer");
    for (int i = 0; i < 96; i++) begin
      int length;
      int span;
      int last_beat;
      host_mask_t mask;
      length = 65 + rand_main(1000);
      span = ceil_div(length, 64);
      last_beat = (i % 2 == 0) ? rand_main(span) - 1 : span + rand_main(3);
      for (int h = 0; h < HOSTS; h++) mask[h] = one_function(rand_main(F));
      void'(add_frame(64 + 64 * (i % 3), GOOD, mask, (i % 8 == 0) ? 200 : 0, 4'hF));
      void'(add_frame(length, last_beat, mask, 0, 4'hF));
    end
    drain(40000);

    // Tlast long after the span, so that readers reach the last cell first
    $display("bench: bad frames: tlast far past the span, host 3 slow");
    tready_mode[3] = TREADY_RANDOM;
    tready_percent[3] = 50;
    for (int i = 0; i < 48; i++) begin
      int length;
      host_mask_t mask;
      length = 1 + rand_main(256);
      for (int h = 0; h < HOSTS; h++) mask[h] = one_function(rand_main(F)) | one_function(rand_main(F));
      void'(add_frame(64, GOOD, mask, (i % 6 == 0) ? 150 : 0, 4'hF));
      void'(add_frame(length, ceil_div(length, 64) + 8 + rand_main(32), mask, 0, 4'hF));
    end
    drain(40000);
    tready_mode[3] = TREADY_HIGH;

    // Discarded beats must not land in cells that a stopped host still needs
    $display("bench: bad frames: long discarded tails beside a stopped host");
    tready_mode[3] = TREADY_LOW;
    for (int i = 0; i < 8; i++) void'(add_frame(1536, GOOD, mask_of(3, one_function(i % F)), 0, 4'b1000));
    void'(add_frame(64, 250, mask_of(0, one_function(1)), 0, 4'b0001));
    void'(add_frame(1536, 253, mask_of(1, one_function(2)), 0, 4'b0010));
    wait_ingress_idle(5000);
    core_wait(50);
    tready_mode[3] = TREADY_HIGH;
    drain(40000);

    // Skipped cells over old data at every buffer position
    // Frames of 65 to 128 bytes span three cells, so the write pointer moves
    // by three for each and 256 of them put their first skipped cell on every
    // cell of the buffer. The long frames ahead leave payload in every cell.
    $display("bench: bad frames: skipped cells over old payload at every buffer position");
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 40);
    wait_credits_landed();
    for (int i = 0; i < 12; i++)
      void'(add_frame(L_MAX, GOOD, mask_of(i % HOSTS, one_function(rand_main(F))), 0, 4'b1 << (i % HOSTS)));
    for (int last_beat = -1; last_beat <= 0; last_beat++) begin
      for (int i = 0; i < CELLS; i++)
        void'(add_frame(65 + rand_main(64), last_beat, mask_of(i % HOSTS, one_function((i / HOSTS) % F)),
                        (last_beat < 0) ? 1 : 0, 4'b1 << (i % HOSTS)));
      drain(20000);
      if (last_beat < 0) $display("bench: bad frames: tlast on the metadata beat done at every position");
      else $display("bench: bad frames: tlast on the first payload beat done at every position");
    end

    $display("bench: bad frames: %0d bad frames taken", sb.bad_model);
    check_counters("bad frames", 1'b1);
  endtask

  task automatic test_registers();
    logic [15:0] unused_addresses [12] = '{16'h0030, 16'h0040, 16'h00FC, 16'h0100, 16'h0800, 16'h0FFC,
                                           16'h1400, 16'h2400, 16'h3000, 16'h4004, 16'h8010, 16'hFFFC};
    logic [31:0] value;
    longint low;
    longint high;
    int first;
    int delivered;

    // Reset values
    $display("bench: registers: reset values");
    reg_expect(ADDR_ENABLE, 0, "ENABLE");
    reg_expect(ADDR_BAD_FRAMES, 0, "BAD_FRAMES");
    reg_expect(ADDR_CLEAR, 0, "CLEAR");
    for (int h = 0; h < HOSTS; h++) begin
      reg_expect(addr_threshold(h), CUTOFF, $sformatf("THRESHOLD_%0d", h));
      reg_expect(addr_cutoffs(h), 0, $sformatf("CUTOFFS_%0d", h));
      for (int f = 0; f < F; f++) begin
        reg_expect(addr_credit(h, f), 0, $sformatf("CREDIT_%0d_%0d", h, f));
        reg_expect(addr_drops(h, f), 0, $sformatf("DROPS_%0d_%0d", h, f));
      end
      reg_expect(addr_credit(h, F), 0, "CREDIT past the last ring");
      reg_expect(addr_drops(h, F), 0, "DROPS past the last ring");
    end
    foreach (unused_addresses[i]) reg_expect(unused_addresses[i], 0, "unused address");
    reg_read_word(16'h0003, value);
    if (value[5:0] != 6'(F)) fail("CONFIG does not ignore reg_addr[1:0]");

    // Read-write registers and clamps
    $display("bench: registers: ENABLE and THRESHOLD");
    reg_write_word(ADDR_ENABLE, 32'hFFFF_FFFA);
    reg_expect(ADDR_ENABLE, 32'hA, "ENABLE");
    reg_write_word(ADDR_ENABLE, 32'h5);
    reg_expect(ADDR_ENABLE, 32'h5, "ENABLE");
    reg_write_word(ADDR_ENABLE, 32'h0);
    reg_expect(ADDR_ENABLE, 32'h0, "ENABLE");
    set_threshold(0, 32'd5);
    set_threshold(1, 32'd249);
    set_threshold(2, 32'hFFFF_FE07);
    set_threshold(3, 32'h1FF);
    reg_write_word(16'h0016, 32'd200);
    sb.threshold_model[1] = 200;
    for (int h = 0; h < HOSTS; h++) check_host_registers(h);
    set_threshold(0, 32'd248);
    set_threshold(2, 32'd0);
    set_threshold(3, 32'd247);
    for (int h = 0; h < HOSTS; h++) check_host_registers(h);
    for (int h = 0; h < HOSTS; h++) set_threshold(h, CUTOFF);

    // Writes that change nothing
    foreach (unused_addresses[i]) reg_write_word(unused_addresses[i], 32'hFFFF_FFFF);
    reg_write_word(ADDR_CONFIG, 32'hFFFF_FFFF);
    reg_write_word(ADDR_BAD_FRAMES, 32'hFFFF_FFFF);
    reg_write_word(addr_cutoffs(1), 32'hFFFF_FFFF);
    reg_write_word(addr_credit(2, 3), 32'hFFFF_FFFF);
    reg_write_word(addr_drops(3, 4), 32'hFFFF_FFFF);
    reg_expect(ADDR_ENABLE, 0, "ENABLE after writes to unused addresses");
    for (int h = 0; h < HOSTS; h++) check_host_registers(h);
    reg_expect(addr_credit(2, 3), 0, "CREDIT_2_3 after a write");
    reg_expect(addr_drops(3, 4), 0, "DROPS_3_4 after a write");
    reg_expect(ADDR_BAD_FRAMES, 0, "BAD_FRAMES after a write");
    reg_read_word(ADDR_CONFIG, value);
    if (value[5:0] != 6'(F)) fail("CONFIG changed by a write");

    // Credits per ring, ignored rings and saturation
    $display("bench: registers: ring credits");
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++)
      for (int f = 0; f < F; f++) post_credit(h, f, 1 + 40 * h + f);
    for (int ring = F; ring < MAX_FUNCTIONS; ring++) post_credit(ring % HOSTS, ring, 77);
    post_credit(1, 2, 0);
    post_credit(0, 1, 4000);
    post_credit(0, 1, 200);
    wait_credits_landed();
    check_counters("ring credits", 1'b1);
    post_credit(0, 1, 4095);
    wait_credits_landed();
    reg_expect(addr_credit(0, 1), CREDIT_MAX, "CREDIT_0_1 saturated");

    // Ring-full drops, with one to four credits
    $display("bench: registers: ring-full drops");
    set_enable(4'h0);
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++) post_credit(h, 5, h + 1);
    wait_credits_landed();
    for (int h = 0; h < HOSTS; h++) begin
      first = sb.frames.size();
      for (int i = 0; i < h + 3; i++) void'(add_frame(64, GOOD, mask_of(h, one_function(5)), 0, (i <= h) ? 4'b1 << h : 4'b0));
      drain(5000);
      for (int i = h + 1; i < h + 3; i++)
        if (sb.frames[first + i].complete[h] != '0) fail($sformatf("ring 5 of host %0d took a copy without a credit", h));
      check_ring(h, 5);
    end

    // Frames of one beat are admitted in consecutive cycles
    for (int h = 0; h < HOSTS; h++) post_credit(h, 6, h + 1);
    wait_credits_landed();
    for (int h = 0; h < HOSTS; h++) begin
      first = sb.frames.size();
      for (int i = 0; i < h + 3; i++)
        void'(add_frame((i % 2 == 0) ? 0 : 100, -1, mask_of(h, one_function(6)), 0, (i <= h) ? 4'b1 << h : 4'b0));
      drain(5000);
      for (int i = h + 1; i < h + 3; i++)
        if (sb.frames[first + i].complete[h] != '0) fail($sformatf("ring 6 of host %0d took a copy without a credit", h));
      check_ring(h, 6);
    end

    // Zero, one and two credits on every ring
    // One more frame of one beat than the ring holds credits follows in
    // consecutive cycles, so the last one meets the reservation of the one
    // before and must still be dropped.
    $display("bench: registers: zero, one and two credits on every ring of every host");
    set_enable(4'h0);
    set_enable(4'hF);
    for (int credits = 0; credits <= 2; credits++) begin
      int group [MAX_FUNCTIONS];
      if (credits > 0) for (int h = 0; h < HOSTS; h++) post_all_rings(h, credits);
      wait_credits_landed();
      for (int f = 0; f < F; f++) begin
        host_mask_t mask;
        for (int h = 0; h < HOSTS; h++) mask[h] = one_function(f);
        group[f] = sb.frames.size();
        for (int i = 0; i <= credits; i++)
          void'(add_frame(((i + f) % 2 == 0) ? 0 : 100, -1, mask, (i == 0) ? 40 : 0, (i < credits) ? 4'hF : 4'h0));
      end
      drain(5000);
      for (int f = 0; f < F; f++)
        for (int h = 0; h < HOSTS; h++)
          if (sb.frames[group[f] + credits].complete[h] != '0)
            fail($sformatf("ring %0d of host %0d took %0d frames in consecutive cycles on %0d credits", f, h,
                           credits + 1, credits));
      $display("bench: registers: %0d credits on every ring, the frame after the last credit dropped", credits);
    end
    for (int h = 0; h < HOSTS; h++)
      for (int f = 0; f < F; f++) check_ring(h, f);
    post_all_rings(2, 10);
    post_all_rings(3, 10);
    wait_credits_landed();

    // Credit return meeting admission on one ring
    $display("bench: registers: credit returns during admission");
    first = sb.frames.size();
    for (int i = 0; i < 300; i++) void'(add_frame(64, GOOD, mask_of(1, one_function(6)), 0, '0));
    for (int i = 0; i < 25; i++) post_credit(1, 6, 1, 13);
    drain(5000);
    delivered = 0;
    for (int i = 0; i < 300; i++) if (sb.frames[first + i].complete[1] != '0) delivered++;
    if (delivered != 25) fail($sformatf("host 1 ring 6 took %0d copies for 25 credits", delivered));
    check_ring(1, 6);

    // Lag threshold
    $display("bench: registers: lag threshold drops");
    set_threshold(2, 1);
    tready_mode[2] = TREADY_LOW;
    first = add_frame(128, GOOD, mask_of(2, one_function(0)), 0, 4'b0100);
    void'(add_frame(64, GOOD, mask_of(2, one_function(1)), 0, '0));
    void'(add_frame(64, GOOD, mask_of(2, one_function(2)), 0, '0));
    wait_ingress_idle(1000);
    core_wait(100);
    tready_mode[2] = TREADY_HIGH;
    drain(5000);
    if (sb.frames[first + 1].complete[2] != '0 || sb.frames[first + 2].complete[2] != '0)
      fail("host 2 admitted a frame over its lag threshold");
    check_ring(2, 1);
    check_ring(2, 2);
    set_threshold(2, CUTOFF);

    // Full descriptor queue
    $display("bench: registers: full descriptor queue");
    tready_mode[3] = TREADY_LOW;
    first = sb.frames.size();
    for (int i = 0; i < 20; i++) void'(add_frame(64, GOOD, mask_of(3, one_function(i % F)), 0, '0));
    wait_ingress_idle(1000);
    core_wait(100);
    tready_mode[3] = TREADY_HIGH;
    drain(5000);
    delivered = 0;
    for (int i = 0; i < 20; i++) begin
      if (sb.frames[first + i].complete[3] == '0) continue;
      if (delivered != i) fail("host 3 admitted a frame after its queue was full");
      delivered++;
    end
    if (delivered < QUEUE_DEPTH || delivered > QUEUE_DEPTH + 1)
      fail($sformatf("host 3 admitted %0d frames into a queue of %0d", delivered, QUEUE_DEPTH));

    // One cut-off on every host
    $display("bench: registers: cut-off on every host");
    for (int h = 0; h < HOSTS; h++) begin
      post_credit(h, 0, 20);
      tready_mode[h] = TREADY_LOW;
      sb.cutoff_exact[h] = 0;
    end
    wait_credits_landed();
    for (int i = 0; i < 12; i++) begin
      host_mask_t mask;
      for (int h = 0; h < HOSTS; h++) mask[h] = one_function(0);
      void'(add_frame(1536, GOOD, mask, 0, '0));
    end
    wait_ingress_idle(2000);
    core_wait(100);
    for (int h = 0; h < HOSTS; h++) tready_mode[h] = TREADY_HIGH;
    drain(10000);
    sb.cutoff_exact = '{1, 1, 1, 1};

    // Bad frames for the counter
    for (int i = 0; i < 3; i++) void'(add_frame(0, GOOD, mask_of(0, one_function(0)), 0, 4'b0001));
    drain(5000);
    check_counters("counters before CLEAR", 1'b1);

    // Writes to counters change nothing
    reg_write_word(ADDR_BAD_FRAMES, 32'h0);
    reg_write_word(addr_cutoffs(2), 32'h0);
    reg_write_word(addr_drops(1, 5), 32'h0);
    reg_write_word(addr_credit(1, 4), 32'h0);
    reg_expect(ADDR_BAD_FRAMES, 32'(sb.bad_model), "BAD_FRAMES after a write");
    check_host_registers(2);
    check_ring(1, 5);
    check_ring(1, 4);

    // CLEAR bit by bit
    $display("bench: registers: CLEAR");
    clear_counters(32'hFFFF_FFE0);
    check_counters("after CLEAR of unused bits", 1'b0);
    for (int bit_index = 0; bit_index <= HOSTS; bit_index++) begin
      clear_counters(32'h1 << bit_index);
      reg_expect(ADDR_BAD_FRAMES, 32'(sb.bad_model), "BAD_FRAMES after CLEAR");
      for (int h = 0; h < HOSTS; h++) check_host_registers(h);
      if (bit_index < HOSTS) for (int f = 0; f < F; f++) check_ring(bit_index, f);
      check_ring((bit_index + 1) % HOSTS, 5);
    end

    // Counter read and clear while counting
    $display("bench: registers: counter read and CLEAR while counting");
    set_enable(4'b1110);
    set_enable(4'hF);
    first = sb.frames.size();
    for (int i = 0; i < 400; i++) void'(add_frame(64, GOOD, mask_of(0, one_function(2)), 0, '0));
    while (!sb.frames[first + 20].accepted) @(posedge clk_core);
    for (int read = 0; read < 3; read++) begin
      reg_read_word(addr_drops(0, 2), value);
      low = 0;
      high = 0;
      for (int i = 0; i < 400; i++) begin
        if (sb.frames[first + i].accepted && sb.frames[first + i].accept_cycle < reg_req_cycle - 8) low++;
        if (sb.frames[first + i].accepted && sb.frames[first + i].accept_cycle <= reg_ack_cycle) high++;
      end
      if (longint'(value) < low || longint'(value) > high)
        fail($sformatf("DROPS_0_2 read %0d while counting, expected %0d to %0d", value, low, high));
    end
    reg_write_word(ADDR_CLEAR, 32'h1);
    wait_ingress_idle(5000);
    drain(5000);
    low = 0;
    high = 0;
    for (int i = 0; i < 400; i++) begin
      if (sb.frames[first + i].accept_cycle > reg_ack_cycle) low++;
      if (sb.frames[first + i].accept_cycle >= reg_req_cycle - 8) high++;
    end
    reg_expect_range(addr_drops(0, 2), low, high, "DROPS_0_2 cleared while counting");
    clear_counters(32'h1);
    check_counters("registers", 1'b1);
  endtask

  // Functions f to f + count - 1 of one host, wrapping at F
  function automatic logic [MAX_FUNCTIONS-1:0] function_run(int first, int count);
    logic [MAX_FUNCTIONS-1:0] functions;
    functions = '0;
    for (int k = 0; k < count; k++) functions |= one_function((first + k) % F);
    return functions;
  endfunction

  // Reads of one host under bank contention
  // The other three hosts first send one, two and three copies of a frame of
  // eight beats, so that they read the long frame after it four cells apart.
  // Their reads then reach each bank together, one wave every eight cycles.
  // The host under test gets a long frame and then groups of two to four
  // short frames back to back, each group arriving as the writes before it
  // end, so that its headers are decided while the first cells of their
  // frames still wait behind a wave and the writer.
  task automatic review_contention(input int rounds);
    for (int host = 0; host < HOSTS; host++) begin
      $display("bench: review: host %0d reads under bank contention", host);
      for (int round = 0; round < rounds; round++) begin
        host_mask_t mask;
        int length;
        int copies;
        int write_beats;
        int ingress_beats;
        mask = '0;
        for (int other = 1; other < HOSTS; other++) mask[(host + other) % HOSTS] = function_run(rand_main(F), other);
        void'(add_frame(224, GOOD, mask, 0, 4'hF));
        copies = F - 2 + rand_main(3);
        for (int other = 1; other < HOSTS; other++) mask[(host + other) % HOSTS] = function_run(rand_main(F), copies);
        void'(add_frame(1536, GOOD, mask, 0, 4'hF));
        copies = 2 + rand_main(2);
        void'(add_frame(1536, GOOD, mask_of(host, function_run(rand_main(F), copies)), rand_main(60), 4'hF));
        write_beats = copies * 49;
        ingress_beats = 25;
        for (int group = 0; group < 8; group++) begin
          int gap;
          gap = write_beats - ingress_beats - 4 + rand_main(7);
          if (gap > 4 && rand_main(2) == 0) begin
            int filler;
            filler = 64 * (1 + rand_main(min_int(gap - 2, 4)));
            void'(add_frame(filler, GOOD, mask_of((host + 1 + rand_main(HOSTS - 1)) % HOSTS, one_function(rand_main(F))), 0, 4'hF));
            gap -= 1 + filler / 64;
          end
          write_beats = 0;
          ingress_beats = 0;
          for (int i = 0; i < 2 + rand_main(3); i++) begin
            length = 1 + rand_main(i == 0 ? 384 : 256);
            copies = (i == 0 && rand_main(3) == 0) ? 2 : 1;
            void'(add_frame(length, GOOD, mask_of(host, function_run(rand_main(F), copies)), i == 0 ? max_int(gap, 0) : 0, 4'hF));
            write_beats += copies * (1 + ceil_div(length, 32));
            ingress_beats += 1 + ceil_div(length, 64);
          end
        end
        wait_ingress_idle(20000);
        while (dma_quiet < 16) @(posedge clk_core);
      end
      drain(20000);
      $display("bench: review: host %0d made %0d writes", host, sb.complete_writes[host]);
    end
  endtask

  // Headers of three-cell frames behind a wave of reads
  // The other three hosts read a long frame four cells apart, so that their
  // reads reach each bank together. Right after the long frame the host
  // under test gets a one-cell frame, a three-cell frame and a three-cell
  // frame for another host, back to back. Its read of the one-cell frame is
  // then the last grant at the bank of the third cell of the next frame,
  // and the next wave there and the write of the third frame hold that
  // cell four cycles while its first two cells arrive at once. The gap
  // before the one-cell frame sets that phase, and two more groups follow
  // at random gaps.
  task automatic review_header_wait(input int rounds);
    for (int host = 0; host < HOSTS; host++) begin
      $display("bench: review: host %0d headers behind a wave of reads", host);
      for (int round = 0; round < rounds; round++) begin
        host_mask_t mask;
        mask = '0;
        for (int other = 1; other < HOSTS; other++) mask[(host + other) % HOSTS] = function_run(rand_main(F), other);
        void'(add_frame(224, GOOD, mask, 0, 4'hF));
        for (int other = 1; other < HOSTS; other++) mask[(host + other) % HOSTS] = function_run(rand_main(F), 2 + rand_main(2));
        void'(add_frame(1536, GOOD, mask, 0, 4'hF));
        for (int group = 0; group < 3; group++) begin
          int gap;
          gap = group == 0 ? 3 + 8 * rand_main(2) : 3 + rand_main(9);
          void'(add_frame(33 + rand_main(32), GOOD, mask_of(host, one_function(rand_main(F))), gap, 4'hF));
          void'(add_frame(129 + rand_main(64), GOOD, mask_of(host, one_function(rand_main(F))), 0, 4'hF));
          void'(add_frame(129 + rand_main(64), GOOD, mask_of((host + 1 + rand_main(HOSTS - 1)) % HOSTS, one_function(rand_main(F))), 0, 4'hF));
        end
        wait_ingress_idle(20000);
        while (dma_quiet < 16) @(posedge clk_core);
      end
      drain(20000);
    end
  endtask

  // Review cases
  task automatic test_review();
    int first;
    longint start;
    set_enable(4'hF);
    post_all_rings(0, 200);
    post_all_rings(1, 200);
    post_all_rings(3, 50);
    wait_credits_landed();
    sb.cutoff_exact = '{-1, 0, 0, 0};

    // An idle host is never dropped for lag
    $display("bench: review: idle host 3 with threshold 0 beside streaming hosts");
    set_threshold(3, 0);
    for (int round = 0; round < 5; round++) begin
      line_traffic(300, 4'b0011, 4'b0011, 64, 1536);
      void'(add_frame(64 + rand_main(1473), GOOD, mask_of(3, one_function(rand_main(F))), 0, 4'b1000));
    end
    drain(20000);
    set_threshold(3, CUTOFF);
    check_counters("idle host", 1'b0);

    // Frames that no host admits take no space
    $display("bench: review: 576-byte frames at line rate for every function of host 1");
    set_enable(4'b1110);
    first = sb.frames.size();
    for (int i = 0; i < 300; i++) begin
      host_mask_t mask;
      mask = '0;
      mask[0] = sb.all_functions;
      mask[1] = sb.all_functions;
      mask[2] = one_function(i % F);
      void'(add_frame(576, GOOD, mask, 0, '0));
      if (i == 150) void'(add_frame(64, GOOD, mask_of(0, one_function(0)), 0, '0));
    end
    while (ingress_queue.size() > 150) @(posedge clk_core);
    set_threshold(1, 60);
    drain(40000);
    for (int i = first; i < sb.frames.size(); i++)
      if (sb.frames[i].complete[1] != '0 && sb.frames[i].complete[1] != sb.frames[i].mask[1])
        fail($sformatf("host 1 delivered part of frame %0d", i));
    if (sb.cut_writes[1] != 0) fail("host 1 was cut off by frames that no host admitted");
    set_threshold(1, CUTOFF);
    set_enable(4'hF);
    post_all_rings(0, 200);
    post_all_rings(2, 200);
    wait_credits_landed();
    check_counters("unadmitted frames", 1'b1);

    // No terminating beat after a finished write
    $display("bench: review: cut-off and disable of host 0 at random beats");
    tready_mode[0] = TREADY_RANDOM;
    tready_percent[0] = 50;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 40; i++)
        void'(add_frame(64 + rand_main(64), GOOD, mask_of(0, one_function(rand_main(F)) | one_function(rand_main(F))), 0, '0));
      line_traffic(500, 4'b1110, 4'b1110, 64, 1536);
      core_wait(60 + rand_main(40));
      if (round % 2 == 0) begin
        tready_mode[0] = TREADY_LOW;
        core_wait(400);
        tready_mode[0] = TREADY_RANDOM;
      end else begin
        set_enable(4'b1110);
        set_enable(4'hF);
        post_all_rings(0, 100);
      end
      drain(20000);
    end
    tready_mode[0] = TREADY_HIGH;
    check_counters("random cut-offs", 1'b0);

    // Refetched copies read behind the writer
    // A frame of five cells is read again for each copy, and the first cell
    // of the next copy lies in the bank of the last one. An idle host 0 reads
    // right behind the writer while the other hosts keep the banks busy, so
    // the read of the last cell can still wait when the next copy starts.
    $display("bench: review: two copies of five cells on host 0 beside line-rate traffic");
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 100);
    wait_credits_landed();
    first = sb.frames.size();
    for (int i = 0; i < 192; i++) begin
      int f;
      logic [MAX_FUNCTIONS-1:0] functions;
      f = rand_main(F);
      functions = one_function(f) | one_function((f + 1 + rand_main(F - 1)) % F);
      void'(add_frame(257 + rand_main(64), GOOD, mask_of(0, functions), 0, 4'b0001));
      line_traffic(36 + rand_main(24), 4'b1110, 4'b1110, 64, 1536);
    end
    while (ingress_queue.size() > 0) begin
      core_wait(3000);
      $display("bench: review: %0d frames taken, host 0 made %0d writes", sb.accepted_count - first,
               sb.complete_writes[0]);
    end
    drain(20000);
    check_counters("refetched copies", 1'b0);

    // Reads of each host under bank contention
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 1000);
    wait_credits_landed();
    review_contention(32);
    review_header_wait(8);
    check_counters("bank contention", 1'b0);

    // Disable clears the rings and discards credits
    $display("bench: review: ring counters across a disable of host 3");
    set_enable(4'b0111);
    for (int f = 0; f < F; f++) reg_expect(addr_credit(3, f), 0, $sformatf("CREDIT_3_%0d after disable", f));
    post_all_rings(3, 10);
    wait_credits_landed();
    for (int f = 0; f < F; f++) reg_expect(addr_credit(3, f), 0, $sformatf("CREDIT_3_%0d while disabled", f));
    set_enable(4'hF);
    for (int f = 0; f < F; f++) reg_expect(addr_credit(3, f), 0, $sformatf("CREDIT_3_%0d after enable", f));
    post_credit(3, 2, 5);
    wait_credits_landed();
    reg_expect(addr_credit(3, 2), 5, "CREDIT_3_2 after posting");
    void'(add_frame(200, GOOD, mask_of(3, one_function(2)), 0, 4'b1000));
    drain(5000);
    reg_expect(addr_credit(3, 2), 4, "CREDIT_3_2 after one copy");
    check_counters("review", 1'b1);
  endtask

  // Copies of a long frame under bank contention
  // The other three hosts read a 1,536-byte frame four cells apart, so that
  // their reads reach each bank together once every eight cycles, while
  // ingress writes at line rate. The host under test then reads a frame of
  // +length bytes for every function at the writer's heel. The rounds take
  // each host in turn and step the frame's arrival over the eight phases of
  // the waves, with and without a one-cycle gap after it, which moves the
  // writer's phase at each bank. Every wait stays within the bank's bound.
  task automatic test_copies();
    int length;
    int worst_header;
    length = 560;
    void'($value$plusargs("length=%d", length));
    if (length < 1 || length > L_MAX) fail($sformatf("copies: length %0d is out of range", length));
    worst_header = 0;
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 1200);
    wait_credits_landed();
    for (int host = 0; host < HOSTS; host++) begin
      $display("bench: copies: host %0d reads %0d copies of %0d bytes under bank contention", host, F, length);
      for (int round = 0; round < 16; round++) begin
        host_mask_t mask;
        int index;
        int latency;
        mask = '0;
        for (int other = 1; other < HOSTS; other++) mask[(host + other) % HOSTS] = function_run(rand_main(F), other);
        void'(add_frame(224, GOOD, mask, 0, 4'hF));
        for (int other = 1; other < HOSTS; other++) mask[(host + other) % HOSTS] = function_run(rand_main(F), F);
        void'(add_frame(1536, GOOD, mask, 0, 4'hF));
        index = add_frame(length, GOOD, mask_of(host, sb.all_functions), round % 8, 4'hF);
        for (int i = 0; i < 6; i++)
          void'(add_frame(1536, GOOD, mask_of(host, one_function(rand_main(F))), (i == 0 && round >= 8) ? 1 : 0, 4'hF));
        wait_ingress_idle(20000);
        while (dma_quiet < 16) @(posedge clk_core);
        latency = int'(sb.frames[index].first_header[host]) - int'(sb.frames[index].accept_cycle);
        if (latency > worst_header) worst_header = latency;
      end
      drain(20000);
      $display("bench: copies: host %0d made %0d writes, %0d cycles lost so far", host, sb.complete_writes[host],
               sb.backlog_idle[host]);
    end
    for (int h = 0; h < HOSTS; h++) $display("FIGURE lost_cycles_h%0d %0d", h, sb.backlog_idle[h]);
    $display("FIGURE busy_header_latency_cycles %0d", worst_header);
    check_counters("copies", 1'b0);
  endtask

  // Runs of frames of one payload beat, read at four positions
  // A host fetches up to eight cells ahead, one a frame, and queues up to 16
  // frames, so only hosts 10, 12 and 14 frames behind the writer fetch cells
  // of their own. Hosts first send 0, 5, 6 and 7 copies of a frame of four
  // beats, which puts them there. Their payload cells all fall in two banks,
  // which four hosts and the writer then ask for 1.25 times a cycle, so the
  // hosts lose beats and can drop frames for a full queue.
  task automatic test_capacity();
    int copies [HOSTS] = '{0, 5, 6, 7};
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 1200);
    wait_credits_landed();
    for (int round = 0; round < 8; round++) begin
      host_mask_t mask;
      $display("bench: capacity: round %0d, 200 frames of 1 to 32 bytes for every host", round);
      for (int h = 0; h < HOSTS; h++) mask[h] = function_run(rand_main(F), copies[(h + round) % HOSTS]);
      void'(add_frame(96, GOOD, mask, 0, 4'hF));
      for (int i = 0; i < 200; i++) begin
        for (int h = 0; h < HOSTS; h++) mask[h] = one_function(rand_main(F));
        void'(add_frame(1 + rand_main(32), GOOD, mask, 0, '0));
      end
      drain(20000);
    end
    for (int h = 0; h < HOSTS; h++) $display("FIGURE lost_cycles_h%0d %0d", h, sb.backlog_idle[h]);
    check_counters("capacity", 1'b0);
  endtask

  // First frame that the boundary cases count
  int boundary_first = 0;

  // Cells that the frames so far take in the buffer
  // Every frame of the boundary cases is admitted, so from a reset or the
  // start of the run this is the write pointer.
  function automatic int stored_cells();
    int cells;
    cells = 0;
    for (int i = boundary_first; i < sb.frames.size(); i++) cells += 1 + sb.frames[i].span;
    return cells;
  endfunction

  // Start the boundary cases at a known write pointer
  // After other traffic the bench cannot tell which frames took space, so
  // the block is reset while idle, which puts the write pointer at zero,
  // and the cells are counted from the first frame after the reset.
  task automatic boundary_reset();
    wait_ingress_idle(20000);
    drain(20000);
    @(posedge clk_core);
    #0.29;
    rst_core_n = 1'b0;
    core_wait(100);
    #0.13;
    rst_core_n = 1'b1;
    core_wait(20);
    boundary_first = sb.frames.size();
    $display("bench: boundary: block reset while idle, write pointer at 0");
  endtask

  // Add a frame of one beat that moves the write pointer by `span` cells
  // Its tlast comes on the metadata beat, so the writer writes its metadata
  // cell alone and the next write lands `span` cells further on.
  function automatic void add_skip(int span, int host);
    void'(add_frame(span == 1 ? 0 : 64 * (span - 2) + 1, -1, mask_of(host, one_function(rand_main(F))), 0, 4'hF));
  endfunction

  // Hold the bank of a copy's late cell across a copy boundary
  // The host under test reads a long frame for every function from an idle
  // block, so the reader releases its first header 7 cycles after the
  // metadata beat, as the bench counts, and each later one a copy later.
  // The copy's last cell in the bank of its first cell (the late cell) is
  // requested when cell late - 8 frees its slot. From then on the writer
  // writes that bank for `hold` cycles in a row, from frames whose tlast
  // comes on the metadata beat, then elsewhere for two cycles, in which the
  // late cell and a queued request for the next copy's first cell can be
  // granted, then that bank for `again` cycles more. With one request
  // register the next copy's first cell is issued only once the late cell
  // is in, meets the second run of writes and comes late. The waits exceed
  // the bank's bound of 5 cycles, because without skipped cells the writer
  // cannot hold one bank twice in a row for that long. Two other hosts take
  // the frames that steer the writer, with their ready low so that they
  // read only a few of them before the bursts. A `later` of 1 starts the
  // writes one cycle later: the late cell is then granted before them only
  // if its request goes out in the cycle in which the last beat of cell
  // late - 8 leaves its slot, as the reader may reuse a slot (section Host
  // readers); a request a cycle later meets the writes and the host loses
  // beats.
  task automatic boundary_case(input int length, input int later = 0);
    int cells;
    int late;
    int copy_cycles;
    int hold;
    int again;
    cells = ceil_div(length, 64);
    late = cells - (cells - 1) % 4;
    copy_cycles = 2 * cells + ((length % 64 == 0 || length % 64 > 32) ? 1 : 0);
    hold = (cells % 4 == 2) ? 8 : 7;
    again = 7;
    for (int host = 0; host < HOSTS; host++) begin
      int parked [2];
      int bank;
      int start;
      int next_write;
      int earlier;
      parked = '{(host + 1) % HOSTS, (host + 2) % HOSTS};
      earlier = sb.backlog_idle[host];

      // Pick the boundary
      // In frames of 13 cells and more the late cell is requested after the
      // frame is written, so the first boundary serves. In shorter ones the
      // writer is still on the frame then, and the second boundary serves.
      start = 7 + 2 * late - 15 + ((late >= 13) ? 0 : copy_cycles) + later;
      bank = (stored_cells() + 1) % 4;
      $display("bench: boundary: host %0d, %0d bytes, late cell %0d in bank %0d requested in cycle %0d, bank held %0d and %0d cycles from %0d cycles later",
               host, length, late, bank, start - later, hold, again, later);
      tready_mode[parked[0]] = TREADY_LOW;
      tready_mode[parked[1]] = TREADY_LOW;
      core_wait(4);
      void'(add_frame(length, GOOD, mask_of(host, sb.all_functions), 0, 4'hF));

      // Write outside the bank until the late cell's request
      next_write = 3 + cells;
      while (next_write < start - 1) begin
        add_skip(((stored_cells() + 2) % 4 != bank) ? 2 : 1, parked[next_write % 2]);
        next_write++;
      end
      add_skip((bank - stored_cells() % 4 + 4) % 4 == 0 ? 4 : (bank - stored_cells() % 4 + 4) % 4, parked[next_write % 2]);

      // Hold the bank, free it for two cycles and hold it again
      for (int i = 0; i < hold; i++) add_skip(i == hold - 1 ? 5 : 4, host);
      add_skip(4, parked[0]);
      add_skip(3, parked[1]);
      for (int i = 0; i < again; i++) add_skip(4, host);
      wait_ingress_idle(20000);
      core_wait(200);
      tready_mode[parked[0]] = TREADY_HIGH;
      tready_mode[parked[1]] = TREADY_HIGH;
      drain(20000);
      $display("bench: boundary: host %0d lost %0d cycles at %0d bytes", host, sb.backlog_idle[host] - earlier, length);
    end
  endtask

  // Late cells at copy boundaries
  // Without +length the run takes a frame of each length whose late cell
  // shares the bank of the first: 9, 10, 13 and 17 cells, and then the frame
  // of 13 cells with the writes a cycle later.
  task automatic test_boundary();
    int lengths [$];
    int length;
    bit given;
    given = $value$plusargs("length=%d", length);
    if (given) lengths.push_back(length);
    else lengths = '{560, 600, 800, 1040};
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 1200);
    wait_credits_landed();
    foreach (lengths[i]) begin
      if (lengths[i] <= 448 || lengths[i] > L_MAX) fail($sformatf("boundary: length %0d is not a long frame", lengths[i]));
      boundary_case(lengths[i]);
      check_counters("boundary", 1'b0);
    end
    if (!given) begin
      boundary_case(800, 1);
      check_counters("boundary", 1'b0);
    end
    for (int h = 0; h < HOSTS; h++) $display("FIGURE lost_cycles_h%0d %0d", h, sb.backlog_idle[h]);
  endtask

  // Send one frame whose ingress stops for `cycles` before payload beat `beat`
  // The frame starts on an idle block and must reach every host that it names.
  task automatic paused_frame(input int length, input host_mask_t mask, input int beat, input int cycles);
    int index;
    logic [HOSTS-1:0] hosts;
    for (int h = 0; h < HOSTS; h++) hosts[h] = mask[h] != '0;
    index = add_frame(length, GOOD, mask, 0, hosts);
    pause_beat[index] = beat + 1;
    pause_cycles[index] = cycles;
    wait_ingress_idle(2000);
    while (dma_quiet < 16) @(posedge clk_core);
  endtask

  // Payload beats due before their cells
  // Ingress stops inside a frame after the four cells that the header rule
  // waits for, so the host sends its header and then reaches a payload beat
  // whose cell is not yet written. It must wait for that cell and send the
  // cell's own bytes. Each frame starts on an idle block, so that the short
  // pauses put the fifth cell's return on either side of its first beat.
  task automatic test_pause();
    int failures;
    string first_failure;
    bit deferred;
    longint earlier [HOSTS];
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 100);
    wait_credits_landed();

    // Report the lost cycles of this case without failing on them
    // The latency and rate bounds take the payload beats to follow the
    // metadata beat without a gap, so they bound nothing here.
    failures = sb.rate_failures;
    first_failure = sb.first_rate_failure;
    deferred = sb.defer_rate_failures;
    sb.defer_rate_failures = 1'b1;
    for (int h = 0; h < HOSTS; h++) earlier[h] = sb.backlog_idle[h];

    for (int host = 0; host < HOSTS; host++) begin
      $display("bench: pause: host %0d, 40-cycle pauses in frames of 5 and 24 cells", host);
      paused_frame(320, mask_of(host, function_run(rand_main(F), 2)), 4, 40);
      paused_frame(L_MAX, mask_of(host, function_run(rand_main(F), 2)), 12, 40);
      paused_frame(L_MAX, mask_of(host, one_function(rand_main(F))), 23, 40);

      // Sweep short pauses before the fifth cell
      $display("bench: pause: host %0d, pauses of 1 to 12 cycles before the fifth cell", host);
      for (int cycles = 1; cycles <= 12; cycles++)
        paused_frame(257 + rand_main(256), mask_of(host, function_run(rand_main(F), 1 + rand_main(2))), 4, cycles);
      drain(5000);

      // Expect the host to have waited
      // The first frame's fifth cell is taken 45 cycles after its metadata
      // beat at the earliest, while both copies would end by cycle 33 at one
      // beat a cycle from cycle 12, so every design must wait. A host that
      // never waits shows that the case no longer reaches a beat before its
      // cell.
      $display("bench: pause: host %0d lost %0d cycles to the pauses", host, sb.backlog_idle[host] - earlier[host]);
      if (sb.backlog_idle[host] == earlier[host]) fail($sformatf("pause: host %0d never waited for a cell", host));
    end

    // Pause a frame that every host takes
    $display("bench: pause: one frame of 24 cells for every host, 40-cycle pause before the fifth cell");
    begin
      host_mask_t mask;
      for (int h = 0; h < HOSTS; h++) mask[h] = function_run(rand_main(F), 1 + h);
      paused_frame(L_MAX, mask, 4, 40);
    end
    drain(5000);

    // Restore the run's rate failures
    $display("bench: pause: %0d rate failures reported and not counted", sb.rate_failures - failures);
    sb.rate_failures = failures;
    sb.first_rate_failure = first_failure;
    sb.defer_rate_failures = deferred;
    check_counters("pause", 1'b0);
  endtask

  // Random frames, masks, credits, ready patterns and register writes
  task automatic test_random();
    set_enable(4'hF);
    for (int h = 0; h < HOSTS; h++) post_all_rings(h, 20 + rand_main(200));
    wait_credits_landed();
    for (int episode = 0; episode < 6; episode++) begin
      int count;
      longint start;
      $display("bench: random: episode %0d at cycle %0d", episode, core_cycle);

      // Ready patterns and thresholds
      for (int h = 0; h < HOSTS; h++) begin
        int pick;
        pick = rand_main(10);
        tready_mode[h] = (pick < 5) ? TREADY_HIGH : (pick < 9) ? TREADY_RANDOM : TREADY_LOW;
        tready_percent[h] = 25 + rand_main(70);
        if (rand_main(3) == 0) set_threshold(h, rand_main(300));
        else set_threshold(h, CUTOFF);
      end
      $display("bench: random: tready modes %0d %0d %0d %0d (0 low, 1 high, 2 random), thresholds %0d %0d %0d %0d",
               tready_mode[0], tready_mode[1], tready_mode[2], tready_mode[3], sb.threshold_model[0],
               sb.threshold_model[1], sb.threshold_model[2], sb.threshold_model[3]);

      // Frames
      count = 30 + rand_main(90);
      for (int i = 0; i < count; i++) begin
        int length;
        int last_beat;
        int pick;
        host_mask_t mask;
        pick = rand_main(20);
        length = (pick < 13) ? 1 + rand_main(600) : (pick < 18) ? 600 + rand_main(937) : (pick < 19) ? 0 : 1537 + rand_main(3000);
        last_beat = GOOD;
        if (rand_main(12) == 0) last_beat = rand_main(ceil_div(min_int(length, L_MAX), 64) + 1) - 1;
        else if (rand_main(12) == 0) last_beat = ceil_div(min_int(length, L_MAX), 64) + rand_main(4);
        for (int h = 0; h < HOSTS; h++) begin
          int shape;
          shape = rand_main(10);
          if (rand_main(2) == 0) mask[h] = '0;
          else if (shape < 5) mask[h] = one_function(rand_main(F));
          else if (shape < 8) mask[h] = 32'(rand_main(1 << 30)) ^ (32'(rand_main(1 << 30)) << 9);
          else mask[h] = sb.all_functions;
        end
        void'(add_frame(length, last_beat, mask, (rand_main(3) == 0) ? rand_main(20) : 0, '0));
      end

      // Credits and register traffic while the frames flow
      for (int h = 0; h < HOSTS; h++)
        for (int i = 0; i < 10 + rand_main(30); i++)
          if (sb.credit_model[h][i % F] < 3000) post_credit(h, rand_main(F + 4) % MAX_FUNCTIONS, rand_main(20), rand_main(30));
      start = core_cycle;
      while (ingress_queue.size() > 0 && core_cycle - start < 20000) begin
        int action;
        action = rand_main(10);
        if (action < 2) begin
          int host;
          host = rand_main(HOSTS);
          set_enable(sb.enable_model & ~(4'b1 << host));
          core_wait(rand_main(200));
          set_enable(sb.enable_model | (4'b1 << host));
          post_all_rings(host, 10 + rand_main(40));
        end else if (action < 4) begin
          set_threshold(rand_main(HOSTS), rand_main(300));
        end else if (action < 6) begin
          reg_expect(ADDR_CONFIG, {7'h0, 9'd256, 4'h0, 4'd4, 2'h0, 6'(F)}, "CONFIG");
        end else begin
          core_wait(rand_main(300));
        end
      end
      for (int h = 0; h < HOSTS; h++) tready_mode[h] = TREADY_HIGH;
      drain(40000);
      if (rand_main(3) == 0) begin
        check_counters($sformatf("random episode %0d", episode), 1'b0);
        clear_counters(32'h1F);
      end
    end
    check_counters("random", 1'b1);
  endtask

  // ---------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------

  // Each test runs in a process of its own, started by name once the block
  // is out of reset. Separate processes keep the simulator's generated code
  // in pieces that compile quickly.
  string test_names [15] = '{"workload", "latency", "cutoff", "rotation", "disable", "resets", "badframes",
                             "registers", "review", "random", "copies", "capacity", "boundary", "drain", "pause"};
  int running = -1;
  int selected = -1;
  bit test_done = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    sb.trace = $test$plusargs("trace");
    sb.trace_beats = $test$plusargs("trace_beats");
    sb.defer_rate_failures = $test$plusargs("rate_at_end");
    rng_main = xorshift(seed * 32'h9E37_79B9 + 32'h1234);
    rng_core = xorshift(rng_main ^ 32'h0BAD_F00D);
    rng_pcie = xorshift(rng_core ^ 32'h0C0F_FEE0);
    foreach (test_names[i]) if (test_names[i] == test_name) selected = i;
    if (selected < 0) fail($sformatf("unknown test %s", test_name));
    case (test_name)
      "workload": watchdog_cycle = 60000;
      "rotation": watchdog_cycle = 60000;
      "random": watchdog_cycle = 200000;
      "review": watchdog_cycle = 300000;
      "copies": watchdog_cycle = 200000;
      "cutoff": watchdog_cycle = 200000;
      "drain": watchdog_cycle = 200000;
      default: watchdog_cycle = 120000;
    endcase
    $display("bench: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period_ns);
    start_block();
    running = selected;
    wait (test_done);

    // Every run ends quiet and clean
    drain(40000);
    for (int h = 0; h < HOSTS; h++)
      if (sb.in_write[h] || dma_tvalid[h]) fail($sformatf("host %0d is still writing at the end", h));
    if (ing_tready !== 1'b0) fail("ing_tready is high on an idle block");
    if (sb.rate_failures > 0) fail($sformatf("%0d rate failures, first: %s", sb.rate_failures, sb.first_rate_failure));
    $display("bench: %s done after %0d cycles, writes %0d %0d %0d %0d", test_name, core_cycle,
             sb.complete_writes[0], sb.complete_writes[1], sb.complete_writes[2], sb.complete_writes[3]);
    $display("BENCH PASS");
    $finish;
  end

  initial begin wait (running == 0); test_workload(); test_done = 1'b1; end
  initial begin wait (running == 1); test_latency(); test_done = 1'b1; end
  initial begin wait (running == 2); test_cutoff(); test_drain_admission(); test_done = 1'b1; end
  initial begin wait (running == 3); test_rotation(); test_done = 1'b1; end
  initial begin wait (running == 4); test_disable(); test_done = 1'b1; end
  initial begin wait (running == 5); test_resets(); test_done = 1'b1; end
  initial begin wait (running == 6); test_bad_frames(); test_done = 1'b1; end
  initial begin wait (running == 7); test_registers(); test_done = 1'b1; end
  // The cutoff run also takes the drain case, and the review run the
  // boundary, copies and pause cases, because the sign-off runs at most 12
  // bench entries.
  initial begin wait (running == 8); test_review(); boundary_reset(); test_boundary(); test_copies(); test_pause(); test_done = 1'b1; end
  initial begin wait (running == 9); test_random(); test_done = 1'b1; end
  initial begin wait (running == 10); test_copies(); test_done = 1'b1; end
  initial begin wait (running == 11); test_capacity(); test_done = 1'b1; end
  initial begin wait (running == 12); test_boundary(); test_done = 1'b1; end
  initial begin wait (running == 13); test_drain_admission(); test_done = 1'b1; end
  initial begin wait (running == 14); test_pause(); test_done = 1'b1; end

endmodule
