// Photon input and tracking control

module trk_input #(
    parameter int HYPOTHESES = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [31:0]              tdc_ts,
    input  logic                     tdc_valid,
    input  logic [3:0]               tdc_drop,
    input  logic                     cfg_track_en,
    input  logic [2:0]               cfg_track_hyp,
    input  logic [6:0]               cfg_pilot_len,
    input  logic [HYPOTHESES*28-1:0] cfg_offset,
    input  logic [31:0]              cfg_epoch_init,
    input  logic [39:0]              cfg_width_init,
    input  logic [43:0]              cfg_inv_init,
    input  logic                     clear_done,
    input  logic                     t_end_valid,
    input  logic                     sym_stop,
    input  logic                     photon_busy,
    output logic [31:0]              in_ts,
    output logic                     in_accept,
    output logic                     tracking,
    output logic                     tracking_start,
    output logic [2:0]               act_track_hyp,
    output logic [6:0]               act_pilot_len,
    output logic [HYPOTHESES*28-1:0] act_offset,
    output logic [31:0]              act_epoch_init,
    output logic [39:0]              act_width_init,
    output logic [43:0]              act_inv_init,
    output logic [31:0]              now,
    output logic                     now_valid,
    output logic [31:0]              accepted_count,
    output logic [31:0]              dropped_count,
    output logic [31:0]              tdc_drop_count,
    output logic                     busy
);

    localparam logic [31:0] TICKS_PER_CYCLE = 32'd1111;
    localparam logic [6:0]  MAX_PILOT_LEN   = 7'd64;
    localparam logic [2:0]  LAST_HYPOTHESIS = 3'(HYPOTHESES - 1);

    logic       in_valid;
    logic [3:0] in_drop;
    logic       accepting;
    logic       load_config;
    logic       idle_before;
    logic       nco_seen;
    logic       nco_ready;
    logic [2:0] track_hyp_next;
    logic [27:0] tracked_offset;

    // Stage 1 input registers
    always_ff @(posedge clk) begin
        in_ts <= tdc_ts;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_drop  <= 4'd0;
        end else begin
            in_valid <= tdc_valid;
            in_drop  <= tdc_drop;
        end
    end

    // Accept at stage 2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepting <= 1'b0;
        end else begin
            accepting <= tracking & clear_done & nco_ready & !sym_stop;
        end
    end

    assign in_accept = in_valid & accepting;

    // A photon accepted at the coming edge is already in flight for the
    // configuration copy below
    assign busy = in_accept;

    // Follow the enable, starting only with the path empty
    // Start one edge after the path became empty, so that the copies below
    // were loaded from the register file at the edge before.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_before <= 1'b0;
        end else begin
            idle_before <= !photon_busy;
        end
    end

    assign tracking_start = cfg_track_en & !tracking & !photon_busy & idle_before;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracking <= 1'b0;
        end else if (tracking) begin
            tracking <= cfg_track_en;
        end else begin
            tracking <= tracking_start;
        end
    end

    // First block end known since the start
    // t_end_valid counts in its own cycle too, so that acceptance starts at
    // the edge after the NCO writes the first block end.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_seen <= 1'b0;
        end else if (tracking_start) begin
            nco_seen <= 1'b0;
        end else if (t_end_valid) begin
            nco_seen <= 1'b1;
        end
    end

    assign nco_ready = nco_seen | t_end_valid;

    // Copy the configuration while idle
    assign load_config = !tracking & !photon_busy & !in_accept;

    assign track_hyp_next = (cfg_track_hyp > LAST_HYPOTHESIS) ? 3'd0 : cfg_track_hyp;
    assign tracked_offset = cfg_offset[track_hyp_next*28 +: 28];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            act_track_hyp  <= 3'd0;
            act_pilot_len  <= 7'd0;
            act_epoch_init <= 32'd0;
            act_width_init <= 40'd0;
            act_inv_init   <= 44'd0;
        end else if (load_config) begin
            act_track_hyp  <= track_hyp_next;
            act_pilot_len  <= (cfg_pilot_len > MAX_PILOT_LEN) ? MAX_PILOT_LEN : cfg_pilot_len;
            act_epoch_init <= cfg_epoch_init;
            act_width_init <= cfg_width_init;
            act_inv_init   <= cfg_inv_init;
        end
    end

    // Offsets relative to the tracked hypothesis
    for (genvar h = 0; h < HYPOTHESES; h++) begin : g_offset
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                act_offset[h*28 +: 28] <= 28'd0;
            end else if (load_config) begin
                act_offset[h*28 +: 28] <= cfg_offset[h*28 +: 28] - tracked_offset;
            end
        end
    end

    // Time count from every presented photon
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now <= 32'd0;
        end else if (in_valid) begin
            now <= in_ts;
        end else begin
            now <= now + TICKS_PER_CYCLE;
        end
    end

    // Time count follows the TDC once it has seen a photon since the start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now_valid <= 1'b0;
        end else if (tracking_start) begin
            now_valid <= 1'b0;
        end else if (in_valid & tracking) begin
            now_valid <= 1'b1;
        end
    end

    // Photon counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted_count <= 32'd0;
            dropped_count  <= 32'd0;
            tdc_drop_count <= 32'd0;
        end else begin
            if (in_accept) begin
                accepted_count <= accepted_count + 32'd1;
            end
            if (in_valid & !accepting) begin
                dropped_count <= dropped_count + 32'd1;
            end
            tdc_drop_count <= tdc_drop_count + 32'(in_drop);
        end
    end

endmodule
