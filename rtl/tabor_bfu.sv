// Tabor-BFU top

module tabor_bfu #(
    parameter int FUNCTIONS_PER_HOST = 8
) (
    input  logic         clk_core,
    input  logic         clk_pcie,
    input  logic         clk_reg,
    input  logic         scan_clk,
    input  logic         rst_core_n,
    input  logic         rst_pcie_n,
    input  logic         rst_reg_n,
    input  logic         ing_tvalid,
    output logic         ing_tready,
    input  logic [511:0] ing_tdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  ing_tkeep,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         ing_tlast,
    output logic         dma0_tvalid,
    input  logic         dma0_tready,
    output logic [255:0] dma0_tdata,
    output logic [31:0]  dma0_tkeep,
    output logic         dma0_tlast,
    output logic         dma0_tuser,
    output logic         dma1_tvalid,
    input  logic         dma1_tready,
    output logic [255:0] dma1_tdata,
    output logic [31:0]  dma1_tkeep,
    output logic         dma1_tlast,
    output logic         dma1_tuser,
    output logic         dma2_tvalid,
    input  logic         dma2_tready,
    output logic [255:0] dma2_tdata,
    output logic [31:0]  dma2_tkeep,
    output logic         dma2_tlast,
    output logic         dma2_tuser,
    output logic         dma3_tvalid,
    input  logic         dma3_tready,
    output logic [255:0] dma3_tdata,
    output logic [31:0]  dma3_tkeep,
    output logic         dma3_tlast,
    output logic         dma3_tuser,
    input  logic         crd0_tvalid,
    output logic         crd0_tready,
    input  logic [63:0]  crd0_tdata,
    input  logic         crd1_tvalid,
    output logic         crd1_tready,
    input  logic [63:0]  crd1_tdata,
    input  logic         crd2_tvalid,
    output logic         crd2_tready,
    input  logic [63:0]  crd2_tdata,
    input  logic         crd3_tvalid,
    output logic         crd3_tready,
    input  logic [63:0]  crd3_tdata,
    input  logic         reg_req,
    output logic         reg_ack,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic [31:0]  reg_rdata,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    localparam int F = FUNCTIONS_PER_HOST;

    logic               core_clk;
    logic               ingress_clk;
    logic               buffer_clk;
    logic [3:0]         host_clk;
    logic               pcie_clk;
    logic               reg_clk;
    logic               core_reset;
    logic               pcie_reset;
    logic               reg_reset;
    logic               pcie_reset_core;
    logic               core_reset_pcie;
    logic               reg_reset_core;
    logic               core_reset_reg;
    logic               buffer_clock_on;

    logic               ingress_wake;
    logic               buffer_wake;
    logic [3:0]         host_wake;
    logic               admit_buffer_wake;
    logic [3:0]         admit_host_wake;
    logic [3:0]         host_busy;
    logic               regs_buffer_wake;
    logic [3:0]         credit_wake;

    logic               meta_valid;
    logic               meta_last;
    logic [4*F-1:0]     meta_mask;
    logic [10:0]        meta_length;
    logic [4:0]         meta_cells;
    logic               meta_length_bad;
    logic               payload_valid;
    logic               payload_early;
    logic               payload_complete;
    logic               payload_error;
    logic               bad_frame;
    logic [4*F-1:0]     admitted_mask;
    logic [511:0]       write_data;

    logic               write_valid;
    logic [7:0]         write_cell;
    logic               skip_valid;
    logic [7:0]         skip_cell;
    logic               bad_valid;
    logic [7:0]         bad_cell;
    logic               bad_value;
    logic [8:0]         write_pointer;
    logic [8:0]         committed_pointer;

    logic [3:0]         host_enable;
    logic [4*9-1:0]     threshold;
    logic [3:0]         clear_drops;
    logic               clear_bad;
    logic [4*F*32-1:0]  drop_counts;
    logic [4*32-1:0]    cutoff_counts;
    logic [31:0]        bad_frames;

    logic [4*F-1:0]     credit_nonzero;
    logic [4*F*12-1:0]  credit_count;
    logic [4*F-1:0]     reserve;
    logic [4*F*5-1:0]   refund;

    logic [4*5-1:0]     copy_index;
    logic [3:0]         copy_meta_odd;
    logic [4*11-1:0]    copy_length;
    logic [3:0]         copy_error;
    logic [4*F-1:0]     copy_mask;
    logic [4*5-1:0]     fetch_index;
    logic [4*9-1:0]     fetch_start;
    logic [4*11-1:0]    fetch_length;
    logic [4*F-1:0]     fetch_mask;
    logic [4*5-1:0]     queue_tail;
    logic [4*5-1:0]     queue_base;
    logic [4*5-1:0]     base_functions;
    logic [3:0]         frame_done;
    logic [3:0]         drain;
    logic [3:0]         abort_held;
    logic [4*5-1:0]     abort_held_function;
    logic [3:0]         abort_rest_valid;
    logic [4*F-1:0]     abort_rest;

    logic [3:0][3:0]    sram_grant;
    logic [4*512-1:0]   sram_data;
    logic [3:0]         sram_skip;
    logic [3:0]         sram_bad;
    logic [3:0][3:0]    bank_grant;
    logic [4*512-1:0]   bank_data;
    logic [3:0]         bank_skip;
    logic [3:0]         bank_bad;
    logic [3:0][3:0]    host_issue;
    logic [4*6-1:0]     host_address;

    // Generate clocks, gates and resets
    tabor_clocks u_clocks (
        .clk_core        (clk_core),
        .clk_pcie        (clk_pcie),
        .clk_reg         (clk_reg),
        .scan_clk        (scan_clk),
        .scan_mode       (scan_mode),
        .rst_core_n      (rst_core_n),
        .rst_pcie_n      (rst_pcie_n),
        .rst_reg_n       (rst_reg_n),
        .ingress_wake    (ingress_wake),
        .buffer_wake     (buffer_wake),
        .host_wake       (host_wake),
        .core_clk        (core_clk),
        .ingress_clk     (ingress_clk),
        .buffer_clk      (buffer_clk),
        .host_clk        (host_clk),
        .pcie_clk        (pcie_clk),
        .reg_clk         (reg_clk),
        .core_reset      (core_reset),
        .pcie_reset      (pcie_reset),
        .reg_reset       (reg_reset),
        .pcie_reset_core (pcie_reset_core),
        .core_reset_pcie (core_reset_pcie),
        .reg_reset_core  (reg_reset_core),
        .core_reset_reg  (core_reset_reg),
        /* verilator lint_off PINCONNECTEMPTY */
        .ingress_clock_on(),
        .buffer_clock_on (buffer_clock_on),
        .host_clock_on   ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // Wake the regions
    // The buffer region runs whenever ingress or any reader can touch a bank
    // or a queue, so that both sides of each handshake see the same edges.
    assign buffer_wake = ingress_wake || admit_buffer_wake || admit_host_wake != 4'd0 || host_busy != 4'd0
                      || regs_buffer_wake || credit_wake != 4'd0;
    assign host_wake   = admit_host_wake | host_busy;

    // Serve the register port
    tabor_regs #(.F(F)) u_regs (
        .reg_clk        (reg_clk),
        .reg_reset      (reg_reset),
        .core_reset_reg (core_reset_reg),
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .reg_reset_core (reg_reset_core),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .host_enable    (host_enable),
        .threshold      (threshold),
        .clear_drops    (clear_drops),
        .clear_bad      (clear_bad),
        .buffer_clock_on(buffer_clock_on),
        .buffer_wake    (regs_buffer_wake),
        .credit_counts  (credit_count),
        .drop_counts    (drop_counts),
        .cutoff_counts  (cutoff_counts),
        .bad_frames     (bad_frames)
    );

    // Capture ingress beats
    tabor_ingress #(.F(F)) u_ingress (
        .core_clk        (core_clk),
        .ingress_clk     (ingress_clk),
        .core_reset      (core_reset),
        .ing_tvalid      (ing_tvalid),
        .ing_tready      (ing_tready),
        .ing_tdata       (ing_tdata),
        .ing_tlast       (ing_tlast),
        .ingress_wake    (ingress_wake),
        .meta_valid      (meta_valid),
        .meta_last       (meta_last),
        .meta_mask       (meta_mask),
        .meta_length     (meta_length),
        .meta_cells      (meta_cells),
        .meta_length_bad (meta_length_bad),
        .payload_valid   (payload_valid),
        .payload_early   (payload_early),
        .payload_complete(payload_complete),
        .payload_error   (payload_error),
        .bad_frame       (bad_frame),
        .admitted_mask   (admitted_mask),
        .write_data      (write_data)
    );

    // Admit frames and release cells
    tabor_admit #(.F(F)) u_admit (
        .clk                (buffer_clk),
        .reset              (core_reset),
        .meta_valid         (meta_valid),
        .meta_last          (meta_last),
        .meta_mask          (meta_mask),
        .meta_length        (meta_length),
        .meta_cells         (meta_cells),
        .meta_length_bad    (meta_length_bad),
        .payload_valid      (payload_valid),
        .payload_early      (payload_early),
        .payload_complete   (payload_complete),
        .payload_error      (payload_error),
        .bad_frame          (bad_frame),
        .admitted_mask      (admitted_mask),
        .write_valid        (write_valid),
        .write_cell         (write_cell),
        .skip_valid         (skip_valid),
        .skip_cell          (skip_cell),
        .bad_valid          (bad_valid),
        .bad_cell           (bad_cell),
        .bad_value          (bad_value),
        .write_pointer      (write_pointer),
        .committed_pointer  (committed_pointer),
        .host_enable        (host_enable),
        .threshold          (threshold),
        .clear_drops        (clear_drops),
        .clear_bad          (clear_bad),
        .drop_counts        (drop_counts),
        .cutoff_counts      (cutoff_counts),
        .bad_frames         (bad_frames),
        .credit_nonzero     (credit_nonzero),
        .credit_count       (credit_count),
        .reserve            (reserve),
        .refund             (refund),
        .copy_index         (copy_index),
        .copy_meta_odd      (copy_meta_odd),
        .copy_length        (copy_length),
        .copy_error         (copy_error),
        .copy_mask          (copy_mask),
        .fetch_index        (fetch_index),
        .fetch_start        (fetch_start),
        .fetch_length       (fetch_length),
        .fetch_mask         (fetch_mask),
        .queue_tail         (queue_tail),
        .queue_base         (queue_base),
        .base_functions     (base_functions),
        .frame_done         (frame_done),
        .abort_held         (abort_held),
        .abort_held_function(abort_held_function),
        .abort_rest_valid   (abort_rest_valid),
        .abort_rest         (abort_rest),
        .drain              (drain),
        .host_wake          (admit_host_wake),
        .buffer_wake        (admit_buffer_wake)
    );

    // Store cells in four banks
    tabor_bank #(.BANK(0)) u_bank0 (
        .clk         (buffer_clk),
        .reset       (core_reset),
        .write_valid (write_valid),
        .write_cell  (write_cell),
        .write_data  (write_data),
        .skip_valid  (skip_valid),
        .skip_cell   (skip_cell),
        .bad_valid   (bad_valid),
        .bad_cell    (bad_cell),
        .bad_value   (bad_value),
        .read_issue  ({host_issue[3][0], host_issue[2][0], host_issue[1][0], host_issue[0][0]}),
        .read_address(host_address),
        .read_grant  (sram_grant[0]),
        .read_data   (sram_data[512*0 +: 512]),
        .read_skip   (sram_skip[0]),
        .read_bad    (sram_bad[0])
    );

    tabor_bank #(.BANK(1)) u_bank1 (
        .clk         (buffer_clk),
        .reset       (core_reset),
        .write_valid (write_valid),
        .write_cell  (write_cell),
        .write_data  (write_data),
        .skip_valid  (skip_valid),
        .skip_cell   (skip_cell),
        .bad_valid   (bad_valid),
        .bad_cell    (bad_cell),
        .bad_value   (bad_value),
        .read_issue  ({host_issue[3][1], host_issue[2][1], host_issue[1][1], host_issue[0][1]}),
        .read_address(host_address),
        .read_grant  (sram_grant[1]),
        .read_data   (sram_data[512*1 +: 512]),
        .read_skip   (sram_skip[1]),
        .read_bad    (sram_bad[1])
    );

    tabor_bank #(.BANK(2)) u_bank2 (
        .clk         (buffer_clk),
        .reset       (core_reset),
        .write_valid (write_valid),
        .write_cell  (write_cell),
        .write_data  (write_data),
        .skip_valid  (skip_valid),
        .skip_cell   (skip_cell),
        .bad_valid   (bad_valid),
        .bad_cell    (bad_cell),
        .bad_value   (bad_value),
        .read_issue  ({host_issue[3][2], host_issue[2][2], host_issue[1][2], host_issue[0][2]}),
        .read_address(host_address),
        .read_grant  (sram_grant[2]),
        .read_data   (sram_data[512*2 +: 512]),
        .read_skip   (sram_skip[2]),
        .read_bad    (sram_bad[2])
    );

    tabor_bank #(.BANK(3)) u_bank3 (
        .clk         (buffer_clk),
        .reset       (core_reset),
        .write_valid (write_valid),
        .write_cell  (write_cell),
        .write_data  (write_data),
        .skip_valid  (skip_valid),
        .skip_cell   (skip_cell),
        .bad_valid   (bad_valid),
        .bad_cell    (bad_cell),
        .bad_value   (bad_value),
        .read_issue  ({host_issue[3][3], host_issue[2][3], host_issue[1][3], host_issue[0][3]}),
        .read_address(host_address),
        .read_grant  (sram_grant[3]),
        .read_data   (sram_data[512*3 +: 512]),
        .read_skip   (sram_skip[3]),
        .read_bad    (sram_bad[3])
    );

    // Register each bank's read return at its face
    tabor_return u_return0 (
        .clk       (buffer_clk),
        .reset     (core_reset),
        .bank_grant(sram_grant[0]),
        .bank_data (sram_data[512*0 +: 512]),
        .bank_skip (sram_skip[0]),
        .bank_bad  (sram_bad[0]),
        .read_grant(bank_grant[0]),
        .read_data (bank_data[512*0 +: 512]),
        .read_skip (bank_skip[0]),
        .read_bad  (bank_bad[0])
    );

    tabor_return u_return1 (
        .clk       (buffer_clk),
        .reset     (core_reset),
        .bank_grant(sram_grant[1]),
        .bank_data (sram_data[512*1 +: 512]),
        .bank_skip (sram_skip[1]),
        .bank_bad  (sram_bad[1]),
        .read_grant(bank_grant[1]),
        .read_data (bank_data[512*1 +: 512]),
        .read_skip (bank_skip[1]),
        .read_bad  (bank_bad[1])
    );

    tabor_return u_return2 (
        .clk       (buffer_clk),
        .reset     (core_reset),
        .bank_grant(sram_grant[2]),
        .bank_data (sram_data[512*2 +: 512]),
        .bank_skip (sram_skip[2]),
        .bank_bad  (sram_bad[2]),
        .read_grant(bank_grant[2]),
        .read_data (bank_data[512*2 +: 512]),
        .read_skip (bank_skip[2]),
        .read_bad  (bank_bad[2])
    );

    tabor_return u_return3 (
        .clk       (buffer_clk),
        .reset     (core_reset),
        .bank_grant(sram_grant[3]),
        .bank_data (sram_data[512*3 +: 512]),
        .bank_skip (sram_skip[3]),
        .bank_bad  (sram_bad[3]),
        .read_grant(bank_grant[3]),
        .read_data (bank_data[512*3 +: 512]),
        .read_skip (bank_skip[3]),
        .read_bad  (bank_bad[3])
    );

    // Copy frames to the hosts
    tabor_host #(.F(F)) u_host0 (
        .clk                (host_clk[0]),
        .reset              (core_reset),
        .dma_tvalid         (dma0_tvalid),
        .dma_tready         (dma0_tready),
        .dma_tdata          (dma0_tdata),
        .dma_tkeep          (dma0_tkeep),
        .dma_tlast          (dma0_tlast),
        .dma_tuser          (dma0_tuser),
        .write_pointer      (write_pointer),
        .committed_pointer  (committed_pointer),
        .queue_tail         (queue_tail[5*0 +: 5]),
        .queue_base         (queue_base[5*0 +: 5]),
        .base_function      (base_functions[5*0 +: 5]),
        .drain              (drain[0]),
        .copy_index         (copy_index[5*0 +: 5]),
        .copy_meta_odd      (copy_meta_odd[0]),
        .copy_length        (copy_length[11*0 +: 11]),
        .copy_error         (copy_error[0]),
        .copy_mask          (copy_mask[F*0 +: F]),
        .fetch_index        (fetch_index[5*0 +: 5]),
        .fetch_start        (fetch_start[9*0 +: 9]),
        .fetch_length       (fetch_length[11*0 +: 11]),
        .fetch_mask         (fetch_mask[F*0 +: F]),
        .frame_done         (frame_done[0]),
        .abort_held         (abort_held[0]),
        .abort_held_function(abort_held_function[5*0 +: 5]),
        .abort_rest_valid   (abort_rest_valid[0]),
        .abort_rest         (abort_rest[F*0 +: F]),
        .busy               (host_busy[0]),
        .read_issue         (host_issue[0]),
        .read_address       (host_address[6*0 +: 6]),
        .read_taken         ({sram_grant[3][0], sram_grant[2][0], sram_grant[1][0], sram_grant[0][0]}),
        .read_grant         ({bank_grant[3][0], bank_grant[2][0], bank_grant[1][0], bank_grant[0][0]}),
        .read_data          (bank_data),
        .read_skip          (bank_skip),
        .read_bad           (bank_bad)
    );

    tabor_host #(.F(F)) u_host1 (
        .clk                (host_clk[1]),
        .reset              (core_reset),
        .dma_tvalid         (dma1_tvalid),
        .dma_tready         (dma1_tready),
        .dma_tdata          (dma1_tdata),
        .dma_tkeep          (dma1_tkeep),
        .dma_tlast          (dma1_tlast),
        .dma_tuser          (dma1_tuser),
        .write_pointer      (write_pointer),
        .committed_pointer  (committed_pointer),
        .queue_tail         (queue_tail[5*1 +: 5]),
        .queue_base         (queue_base[5*1 +: 5]),
        .base_function      (base_functions[5*1 +: 5]),
        .drain              (drain[1]),
        .copy_index         (copy_index[5*1 +: 5]),
        .copy_meta_odd      (copy_meta_odd[1]),
        .copy_length        (copy_length[11*1 +: 11]),
        .copy_error         (copy_error[1]),
        .copy_mask          (copy_mask[F*1 +: F]),
        .fetch_index        (fetch_index[5*1 +: 5]),
        .fetch_start        (fetch_start[9*1 +: 9]),
        .fetch_length       (fetch_length[11*1 +: 11]),
        .fetch_mask         (fetch_mask[F*1 +: F]),
        .frame_done         (frame_done[1]),
        .abort_held         (abort_held[1]),
        .abort_held_function(abort_held_function[5*1 +: 5]),
        .abort_rest_valid   (abort_rest_valid[1]),
        .abort_rest         (abort_rest[F*1 +: F]),
        .busy               (host_busy[1]),
        .read_issue         (host_issue[1]),
        .read_address       (host_address[6*1 +: 6]),
        .read_taken         ({sram_grant[3][1], sram_grant[2][1], sram_grant[1][1], sram_grant[0][1]}),
        .read_grant         ({bank_grant[3][1], bank_grant[2][1], bank_grant[1][1], bank_grant[0][1]}),
        .read_data          (bank_data),
        .read_skip          (bank_skip),
        .read_bad           (bank_bad)
    );

    tabor_host #(.F(F)) u_host2 (
        .clk                (host_clk[2]),
        .reset              (core_reset),
        .dma_tvalid         (dma2_tvalid),
        .dma_tready         (dma2_tready),
        .dma_tdata          (dma2_tdata),
        .dma_tkeep          (dma2_tkeep),
        .dma_tlast          (dma2_tlast),
        .dma_tuser          (dma2_tuser),
        .write_pointer      (write_pointer),
        .committed_pointer  (committed_pointer),
        .queue_tail         (queue_tail[5*2 +: 5]),
        .queue_base         (queue_base[5*2 +: 5]),
        .base_function      (base_functions[5*2 +: 5]),
        .drain              (drain[2]),
        .copy_index         (copy_index[5*2 +: 5]),
        .copy_meta_odd      (copy_meta_odd[2]),
        .copy_length        (copy_length[11*2 +: 11]),
        .copy_error         (copy_error[2]),
        .copy_mask          (copy_mask[F*2 +: F]),
        .fetch_index        (fetch_index[5*2 +: 5]),
        .fetch_start        (fetch_start[9*2 +: 9]),
        .fetch_length       (fetch_length[11*2 +: 11]),
        .fetch_mask         (fetch_mask[F*2 +: F]),
        .frame_done         (frame_done[2]),
        .abort_held         (abort_held[2]),
        .abort_held_function(abort_held_function[5*2 +: 5]),
        .abort_rest_valid   (abort_rest_valid[2]),
        .abort_rest         (abort_rest[F*2 +: F]),
        .busy               (host_busy[2]),
        .read_issue         (host_issue[2]),
        .read_address       (host_address[6*2 +: 6]),
        .read_taken         ({sram_grant[3][2], sram_grant[2][2], sram_grant[1][2], sram_grant[0][2]}),
        .read_grant         ({bank_grant[3][2], bank_grant[2][2], bank_grant[1][2], bank_grant[0][2]}),
        .read_data          (bank_data),
        .read_skip          (bank_skip),
        .read_bad           (bank_bad)
    );

    tabor_host #(.F(F)) u_host3 (
        .clk                (host_clk[3]),
        .reset              (core_reset),
        .dma_tvalid         (dma3_tvalid),
        .dma_tready         (dma3_tready),
        .dma_tdata          (dma3_tdata),
        .dma_tkeep          (dma3_tkeep),
        .dma_tlast          (dma3_tlast),
        .dma_tuser          (dma3_tuser),
        .write_pointer      (write_pointer),
        .committed_pointer  (committed_pointer),
        .queue_tail         (queue_tail[5*3 +: 5]),
        .queue_base         (queue_base[5*3 +: 5]),
        .base_function      (base_functions[5*3 +: 5]),
        .drain              (drain[3]),
        .copy_index         (copy_index[5*3 +: 5]),
        .copy_meta_odd      (copy_meta_odd[3]),
        .copy_length        (copy_length[11*3 +: 11]),
        .copy_error         (copy_error[3]),
        .copy_mask          (copy_mask[F*3 +: F]),
        .fetch_index        (fetch_index[5*3 +: 5]),
        .fetch_start        (fetch_start[9*3 +: 9]),
        .fetch_length       (fetch_length[11*3 +: 11]),
        .fetch_mask         (fetch_mask[F*3 +: F]),
        .frame_done         (frame_done[3]),
        .abort_held         (abort_held[3]),
        .abort_held_function(abort_held_function[5*3 +: 5]),
        .abort_rest_valid   (abort_rest_valid[3]),
        .abort_rest         (abort_rest[F*3 +: F]),
        .busy               (host_busy[3]),
        .read_issue         (host_issue[3]),
        .read_address       (host_address[6*3 +: 6]),
        .read_taken         ({sram_grant[3][3], sram_grant[2][3], sram_grant[1][3], sram_grant[0][3]}),
        .read_grant         ({bank_grant[3][3], bank_grant[2][3], bank_grant[1][3], bank_grant[0][3]}),
        .read_data          (bank_data),
        .read_skip          (bank_skip),
        .read_bad           (bank_bad)
    );

    // Track ring credits
    tabor_credit #(.F(F)) u_credit0 (
        .pcie_clk       (pcie_clk),
        .pcie_reset     (pcie_reset),
        .core_reset_pcie(core_reset_pcie),
        .crd_tvalid     (crd0_tvalid),
        .crd_tdata      (crd0_tdata),
        .crd_tready     (crd0_tready),
        .core_clk       (core_clk),
        .buffer_clk     (buffer_clk),
        .core_reset     (core_reset),
        .pcie_reset_core(pcie_reset_core),
        .host_enable    (host_enable[0]),
        .reserve        (reserve[F*0 +: F]),
        .refund         (refund[F*5*0 +: F*5]),
        .credit_nonzero (credit_nonzero[F*0 +: F]),
        .credit_count   (credit_count[12*F*0 +: 12*F]),
        .credit_wake    (credit_wake[0])
    );

    tabor_credit #(.F(F)) u_credit1 (
        .pcie_clk       (pcie_clk),
        .pcie_reset     (pcie_reset),
        .core_reset_pcie(core_reset_pcie),
        .crd_tvalid     (crd1_tvalid),
        .crd_tdata      (crd1_tdata),
        .crd_tready     (crd1_tready),
        .core_clk       (core_clk),
        .buffer_clk     (buffer_clk),
        .core_reset     (core_reset),
        .pcie_reset_core(pcie_reset_core),
        .host_enable    (host_enable[1]),
        .reserve        (reserve[F*1 +: F]),
        .refund         (refund[F*5*1 +: F*5]),
        .credit_nonzero (credit_nonzero[F*1 +: F]),
        .credit_count   (credit_count[12*F*1 +: 12*F]),
        .credit_wake    (credit_wake[1])
    );

    tabor_credit #(.F(F)) u_credit2 (
        .pcie_clk       (pcie_clk),
        .pcie_reset     (pcie_reset),
        .core_reset_pcie(core_reset_pcie),
        .crd_tvalid     (crd2_tvalid),
        .crd_tdata      (crd2_tdata),
        .crd_tready     (crd2_tready),
        .core_clk       (core_clk),
        .buffer_clk     (buffer_clk),
        .core_reset     (core_reset),
        .pcie_reset_core(pcie_reset_core),
        .host_enable    (host_enable[2]),
        .reserve        (reserve[F*2 +: F]),
        .refund         (refund[F*5*2 +: F*5]),
        .credit_nonzero (credit_nonzero[F*2 +: F]),
        .credit_count   (credit_count[12*F*2 +: 12*F]),
        .credit_wake    (credit_wake[2])
    );

    tabor_credit #(.F(F)) u_credit3 (
        .pcie_clk       (pcie_clk),
        .pcie_reset     (pcie_reset),
        .core_reset_pcie(core_reset_pcie),
        .crd_tvalid     (crd3_tvalid),
        .crd_tdata      (crd3_tdata),
        .crd_tready     (crd3_tready),
        .core_clk       (core_clk),
        .buffer_clk     (buffer_clk),
        .core_reset     (core_reset),
        .pcie_reset_core(pcie_reset_core),
        .host_enable    (host_enable[3]),
        .reserve        (reserve[F*3 +: F]),
        .refund         (refund[F*5*3 +: F*5]),
        .credit_nonzero (credit_nonzero[F*3 +: F]),
        .credit_count   (credit_count[12*F*3 +: 12*F]),
        .credit_wake    (credit_wake[3])
    );

    // Tie off the scan outputs
    // The chains are stitched after placement.
    assign scan_out = 16'd0;

endmodule
