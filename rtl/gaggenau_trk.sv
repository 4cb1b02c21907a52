// Pilot-aided PPM slot and Doppler tracker

module gaggenau_trk #(
    parameter int HYPOTHESES = 3
) (
    input  logic        clk_core,
    input  logic        rst_n,

    input  logic [31:0] tdc_ts,
    input  logic        tdc_valid,
    input  logic [3:0]  tdc_drop,

    output logic [95:0] sym_data,
    output logic [3:0]  sym_valid,
    output logic        sym_clk_out,
    input  logic        rst_sym_n,

    input  logic [13:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [13:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    input  logic        s_axi_aresetn,
    output logic        cfg_clk_out,

    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int H = HYPOTHESES;

    // Clocks and resets
    logic clk_root;
    logic en_cfg;
    logic en_sym;
    logic rst_dom_n;
    logic clk_cfg_regs;
    logic clk_sym_loop;
    logic clk_sym_pack;

    // Register file
    logic            cfg_track_en;
    logic [2:0]      cfg_track_hyp;
    logic [6:0]      cfg_pilot_len;
    logic [H*28-1:0] cfg_offset;
    logic [31:0]     cfg_epoch_init;
    logic [39:0]     cfg_width_init;
    logic [43:0]     cfg_inv_init;
    logic [3:0]      cfg_kp_shift;
    logic [5:0]      cfg_ki_shift;
    logic [63:0]     cfg_doppler;
    logic            cfg_commit_toggle;
    logic [H-1:0]    overrun_clear;
    logic            mem_request;
    logic            mem_write;
    logic [9:0]      mem_address;
    logic [7:0]      mem_write_data;
    logic [7:0]      mem_read_data;
    logic            mem_done;
    logic            count_request;
    logic [7:0]      count_slot;
    logic [31:0]     count_data;
    logic            count_done;

    // Input
    logic [31:0]     in_ts;
    logic            in_accept;
    logic            tracking;
    logic            tracking_start;
    logic [2:0]      act_track_hyp;
    logic [6:0]      act_pilot_len;
    logic [H*28-1:0] act_offset;
    logic [31:0]     act_epoch_init;
    logic [39:0]     act_width_init;
    logic [43:0]     act_inv_init;
    logic [31:0]     now;
    logic            now_valid;
    logic [31:0]     accepted_count;
    logic [31:0]     dropped_count;
    logic [31:0]     tdc_drop_count;
    logic            input_busy;

    // Mappers
    logic [H-1:0]    map_valid;
    logic [H-1:0]    map_past;
    logic [H*12-1:0] map_symbol;
    logic [H*8-1:0]  map_slot;
    logic [H*4-1:0]  map_subslot;
    logic [H-1:0]    map_busy;

    // Histogram engines
    logic [H-1:0]    hist_clear_done;
    logic [H*32-1:0] out_of_window;
    logic [H*9-1:0]  peak_bin;
    logic [H*32-1:0] peak_count;
    logic [H*32-1:0] total;
    logic [H*8-1:0]  drain_count;
    logic [H-1:0]    overrun;
    logic [H-1:0]    hist_busy;

    // Pilot
    logic            hit_valid;
    logic            hit_in_block;
    logic [H-1:0]    hit_in_window;
    logic [H*9-1:0]  hit_bin;
    logic            close_mark;
    logic            data_valid;
    logic [23:0]     data_tag;
    logic [15:0]     sum_early;
    logic [15:0]     sum_late;
    logic [15:0]     sum_background;
    logic            sums_final;
    logic [3:0]      close_seq;
    logic            close_waiting;
    logic [31:0]     pilot_count;
    logic            pilot_busy;

    // NCO
    logic [31:0]     epoch_cur;
    logic [31:0]     epoch_prov;
    logic [27:0]     inv_cur;
    logic [27:0]     inv_prov;
    logic            prov_valid;
    logic [31:0]     t_end;
    logic            t_end_valid;
    logic [3:0]      block_index;
    logic            commit;
    logic [7:0]      commit_count;
    logic [55:0]     base_epoch;
    logic [39:0]     base_width;
    logic [43:0]     base_inverse;
    logic [31:0]     base_delta;
    logic [55:0]     nco_epoch;
    logic [39:0]     nco_width;
    logic [43:0]     nco_inverse;

    // Loop filter
    logic [55:0]     loop_epoch;
    logic [39:0]     loop_width;
    logic [43:0]     loop_inverse;
    logic            loop_valid;
    logic            loop_final;
    logic [3:0]      loop_seq;
    logic            loop_toggle;
    logic [15:0]     loop_error;
    logic [15:0]     loop_sum_early;
    logic [15:0]     loop_sum_late;
    logic [15:0]     loop_sum_background;
    logic [23:0]     loop_rate;

    // Packer
    logic            sym_stop;
    logic            sym_in_reset;
    logic            sym_reset_next;
    logic [31:0]     data_count;
    logic [7:0]      bank_seq;
    logic            bank_readable;
    logic            packer_busy;

    // Shared status
    logic            photon_busy;
    logic            clear_done;

    // Scan chains are stitched after placement
    logic            scan_in_unused;

    assign scan_out       = 8'd0;
    assign scan_in_unused = ^scan_in;

    // Clock root, divider and reset
    trk_clocks u_clocks (
        .clk_core (clk_core),
        .scan_clk (scan_clk),
        .test_mode(test_mode),
        .rst_n    (rst_n),
        .clk_root (clk_root),
        .en_cfg   (en_cfg),
        .en_sym   (en_sym),
        .rst_dom_n(rst_dom_n)
    );

    // Clock gate replicas
    trk_clock_gate u_gate_cfg_regs (
        .clk        (clk_root),
        .enable     (en_cfg),
        .test_enable(scan_en),
        .gated_clock(clk_cfg_regs)
    );

    trk_clock_gate u_gate_cfg_port (
        .clk        (clk_root),
        .enable     (en_cfg),
        .test_enable(scan_en),
        .gated_clock(cfg_clk_out)
    );

    trk_clock_gate u_gate_sym_loop (
        .clk        (clk_root),
        .enable     (en_sym),
        .test_enable(scan_en),
        .gated_clock(clk_sym_loop)
    );

    trk_clock_gate u_gate_sym_pack (
        .clk        (clk_root),
        .enable     (en_sym),
        .test_enable(scan_en),
        .gated_clock(clk_sym_pack)
    );

    trk_clock_gate u_gate_sym_port (
        .clk        (clk_root),
        .enable     (en_sym),
        .test_enable(scan_en),
        .gated_clock(sym_clk_out)
    );

    // Combine unit status
    assign photon_busy = input_busy | (|map_busy) | pilot_busy | (|hist_busy) | packer_busy;
    assign clear_done  = &hist_clear_done;

    // Input stage
    trk_input #(
        .HYPOTHESES(H)
    ) u_input (
        .clk           (clk_root),
        .rst_n         (rst_dom_n),
        .tdc_ts        (tdc_ts),
        .tdc_valid     (tdc_valid),
        .tdc_drop      (tdc_drop),
        .cfg_track_en  (cfg_track_en),
        .cfg_track_hyp (cfg_track_hyp),
        .cfg_pilot_len (cfg_pilot_len),
        .cfg_offset    (cfg_offset),
        .cfg_epoch_init(cfg_epoch_init),
        .cfg_width_init(cfg_width_init),
        .cfg_inv_init  (cfg_inv_init),
        .clear_done    (clear_done),
        .t_end_valid   (t_end_valid),
        .sym_stop      (sym_stop),
        .photon_busy   (photon_busy),
        .in_ts         (in_ts),
        .in_accept     (in_accept),
        .tracking      (tracking),
        .tracking_start(tracking_start),
        .act_track_hyp (act_track_hyp),
        .act_pilot_len (act_pilot_len),
        .act_offset    (act_offset),
        .act_epoch_init(act_epoch_init),
        .act_width_init(act_width_init),
        .act_inv_init  (act_inv_init),
        .now           (now),
        .now_valid     (now_valid),
        .accepted_count(accepted_count),
        .dropped_count (dropped_count),
        .tdc_drop_count(tdc_drop_count),
        .busy          (input_busy)
    );

    // Per-hypothesis mapping and histograms
    for (genvar h = 0; h < H; h++) begin : g_hyp
        trk_slot_mapper u_map (
            .clk        (clk_root),
            .rst_n      (rst_dom_n),
            .in_ts      (in_ts),
            .in_accept  (in_accept),
            .epoch_cur  (epoch_cur),
            .epoch_prov (epoch_prov),
            .inv_cur    (inv_cur),
            .inv_prov   (inv_prov),
            .t_end      (t_end),
            .t_end_valid(t_end_valid),
            .prov_valid (prov_valid),
            .offset     (act_offset[h*28 +: 28]),
            .map_valid  (map_valid[h]),
            .map_past   (map_past[h]),
            .map_symbol (map_symbol[h*12 +: 12]),
            .map_slot   (map_slot[h*8 +: 8]),
            .map_subslot(map_subslot[h*4 +: 4]),
            .busy       (map_busy[h])
        );

        trk_hist_engine u_hist (
            .clk          (clk_root),
            .rst_n        (rst_dom_n),
            .test_mode    (test_mode),
            .hit_valid    (hit_valid),
            .hit_in_block (hit_in_block),
            .hit_in_window(hit_in_window[h]),
            .hit_bin      (hit_bin[h*9 +: 9]),
            .close_mark   (close_mark),
            .clear_start  (tracking_start),
            .overrun_clear(overrun_clear[h]),
            .clear_done   (hist_clear_done[h]),
            .out_of_window(out_of_window[h*32 +: 32]),
            .peak_bin     (peak_bin[h*9 +: 9]),
            .peak_count   (peak_count[h*32 +: 32]),
            .total        (total[h*32 +: 32]),
            .drain_count  (drain_count[h*8 +: 8]),
            .overrun      (overrun[h]),
            .busy         (hist_busy[h])
        );
    end

    // Pilot lookup and discriminator
    trk_pilot #(
        .HYPOTHESES(H)
    ) u_pilot (
        .clk           (clk_root),
        .rst_n         (rst_dom_n),
        .test_mode     (test_mode),
        .map_valid     (map_valid),
        .map_past      (map_past),
        .map_symbol    (map_symbol),
        .map_slot      (map_slot),
        .map_subslot   (map_subslot),
        .act_track_hyp (act_track_hyp),
        .act_pilot_len (act_pilot_len),
        .tracking      (tracking),
        .tracking_start(tracking_start),
        .now           (now),
        .now_valid     (now_valid),
        .t_end         (t_end),
        .t_end_valid   (t_end_valid),
        .block_index   (block_index),
        .commit        (commit),
        .mem_request   (mem_request),
        .mem_write     (mem_write),
        .mem_address   (mem_address),
        .mem_write_data(mem_write_data),
        .mem_read_data (mem_read_data),
        .mem_done      (mem_done),
        .hit_valid     (hit_valid),
        .hit_in_block  (hit_in_block),
        .hit_in_window (hit_in_window),
        .hit_bin       (hit_bin),
        .close_mark    (close_mark),
        .data_valid    (data_valid),
        .data_tag      (data_tag),
        .sum_early     (sum_early),
        .sum_late      (sum_late),
        .sum_background(sum_background),
        .sums_final    (sums_final),
        .close_seq     (close_seq),
        .close_waiting (close_waiting),
        .pilot_count   (pilot_count),
        .busy          (pilot_busy)
    );

    // Slot NCO
    trk_nco u_nco (
        .clk           (clk_root),
        .rst_n         (rst_dom_n),
        .tracking      (tracking),
        .tracking_start(tracking_start),
        .act_epoch_init(act_epoch_init),
        .act_width_init(act_width_init),
        .act_inv_init  (act_inv_init),
        .act_pilot_len (act_pilot_len),
        .loop_epoch    (loop_epoch),
        .loop_width    (loop_width),
        .loop_inverse  (loop_inverse),
        .loop_valid    (loop_valid),
        .loop_final    (loop_final),
        .loop_seq      (loop_seq),
        .loop_toggle   (loop_toggle),
        .sym_in_reset  (sym_in_reset),
        .close_waiting (close_waiting),
        .close_seq     (close_seq),
        .epoch_cur     (epoch_cur),
        .epoch_prov    (epoch_prov),
        .inv_cur       (inv_cur),
        .inv_prov      (inv_prov),
        .prov_valid    (prov_valid),
        .t_end         (t_end),
        .t_end_valid   (t_end_valid),
        .block_index   (block_index),
        .commit        (commit),
        .commit_count  (commit_count),
        .base_epoch    (base_epoch),
        .base_width    (base_width),
        .base_inverse  (base_inverse),
        .base_delta    (base_delta),
        .nco_epoch     (nco_epoch),
        .nco_width     (nco_width),
        .nco_inverse   (nco_inverse)
    );

    // Loop filter on clk_sym
    trk_loop_filter u_loop (
        .clk                (clk_sym_loop),
        .rst_n              (rst_dom_n),
        .sym_reset          (sym_reset_next),
        .tracking           (tracking),
        .sum_early          (sum_early),
        .sum_late           (sum_late),
        .sum_background     (sum_background),
        .sums_final         (sums_final),
        .close_seq          (close_seq),
        .base_epoch         (base_epoch),
        .base_width         (base_width),
        .base_inverse       (base_inverse),
        .base_delta         (base_delta),
        .cfg_kp_shift       (cfg_kp_shift),
        .cfg_ki_shift       (cfg_ki_shift),
        .cfg_doppler        (cfg_doppler),
        .cfg_commit_toggle  (cfg_commit_toggle),
        .loop_epoch         (loop_epoch),
        .loop_width         (loop_width),
        .loop_inverse       (loop_inverse),
        .loop_valid         (loop_valid),
        .loop_final         (loop_final),
        .loop_seq           (loop_seq),
        .loop_toggle        (loop_toggle),
        .loop_error         (loop_error),
        .loop_sum_early     (loop_sum_early),
        .loop_sum_late      (loop_sum_late),
        .loop_sum_background(loop_sum_background),
        .loop_rate          (loop_rate)
    );

    // Decoder lanes and slot counts
    trk_packer u_packer (
        .clk                 (clk_root),
        .clk_sym             (clk_sym_pack),
        .rst_n               (rst_dom_n),
        .test_mode           (test_mode),
        .data_valid          (data_valid),
        .data_tag            (data_tag),
        .close_mark          (close_mark),
        .sym_edge            (en_sym),
        .rst_sym_n           (rst_sym_n),
        .photon_busy         (photon_busy),
        .count_request       (count_request),
        .count_slot          (count_slot),
        .count_data          (count_data),
        .count_done          (count_done),
        .sym_data            (sym_data),
        .sym_valid           (sym_valid),
        .sym_stop            (sym_stop),
        .sym_in_reset        (sym_in_reset),
        .sym_reset_next      (sym_reset_next),
        .data_count          (data_count),
        .bank_seq            (bank_seq),
        .bank_readable       (bank_readable),
        .busy                (packer_busy)
    );

    // AXI slave and register file
    trk_axi_regs #(
        .HYPOTHESES(H)
    ) u_regs (
        .clk                (clk_cfg_regs),
        .rst_n              (rst_dom_n),
        .s_axi_aresetn      (s_axi_aresetn),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .clear_done         (clear_done),
        .tracking           (tracking),
        .sym_stop           (sym_stop),
        .photon_busy        (photon_busy),
        .t_end_valid        (t_end_valid),
        .overrun            (overrun),
        .accepted_count     (accepted_count),
        .dropped_count      (dropped_count),
        .tdc_drop_count     (tdc_drop_count),
        .pilot_count        (pilot_count),
        .data_count         (data_count),
        .nco_epoch          (nco_epoch),
        .nco_width          (nco_width),
        .nco_inverse        (nco_inverse),
        .t_end              (t_end),
        .block_index        (block_index),
        .commit_count       (commit_count),
        .loop_error         (loop_error),
        .loop_sum_early     (loop_sum_early),
        .loop_sum_late      (loop_sum_late),
        .loop_sum_background(loop_sum_background),
        .loop_rate          (loop_rate),
        .bank_seq           (bank_seq),
        .bank_readable      (bank_readable),
        .peak_bin           (peak_bin),
        .drain_count        (drain_count),
        .peak_count         (peak_count),
        .total              (total),
        .out_of_window      (out_of_window),
        .cfg_track_en       (cfg_track_en),
        .cfg_track_hyp      (cfg_track_hyp),
        .cfg_pilot_len      (cfg_pilot_len),
        .cfg_offset         (cfg_offset),
        .cfg_epoch_init     (cfg_epoch_init),
        .cfg_width_init     (cfg_width_init),
        .cfg_inv_init       (cfg_inv_init),
        .cfg_kp_shift       (cfg_kp_shift),
        .cfg_ki_shift       (cfg_ki_shift),
        .cfg_doppler        (cfg_doppler),
        .cfg_commit_toggle  (cfg_commit_toggle),
        .overrun_clear      (overrun_clear),
        .mem_request        (mem_request),
        .mem_write          (mem_write),
        .mem_address        (mem_address),
        .mem_write_data     (mem_write_data),
        .mem_read_data      (mem_read_data),
        .mem_done           (mem_done),
        .count_request      (count_request),
        .count_slot         (count_slot),
        .count_data         (count_data),
        .count_done         (count_done)
    );

endmodule
