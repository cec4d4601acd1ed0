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
      if (sb.ingress_take(ing_frame, ing_beat, !rst_core_n)) ing_frame = -1;
      else ing_beat++;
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
  string test_names [10] = '{"workload", "latency", "cutoff", "rotation", "disable", "resets", "badframes",
                             "registers", "review", "random"};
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
      "review": watchdog_cycle = 200000;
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
  initial begin wait (running == 2); test_cutoff(); test_done = 1'b1; end
  initial begin wait (running == 3); test_rotation(); test_done = 1'b1; end
  initial begin wait (running == 4); test_disable(); test_done = 1'b1; end
  initial begin wait (running == 5); test_resets(); test_done = 1'b1; end
  initial begin wait (running == 6); test_bad_frames(); test_done = 1'b1; end
  initial begin wait (running == 7); test_registers(); test_done = 1'b1; end
  initial begin wait (running == 8); test_review(); test_done = 1'b1; end
  initial begin wait (running == 9); test_random(); test_done = 1'b1; end

endmodule
