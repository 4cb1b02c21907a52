// Histogram engine

module trk_hist_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        hit_valid,
    input  logic        hit_in_block,
    input  logic        hit_in_window,
    input  logic [8:0]  hit_bin,
    input  logic        close_mark,
    input  logic        clear_start,
    input  logic        overrun_clear,
    output logic        clear_done,
    output logic [31:0] out_of_window,
    output logic [8:0]  peak_bin,
    output logic [31:0] peak_count,
    output logic [31:0] total,
    output logic [7:0]  drain_count,
    output logic        overrun,
    output logic        busy
);

    localparam logic [9:0] DRAIN_LAST_STEP = 10'd513;
    localparam logic [8:0] LAST_BIN        = 9'd511;

    // Drain and clear state
    logic       drain_active;
    logic [9:0] drain_step;
    logic       clear_active;
    logic       clear_pending;
    logic [8:0] clear_bin;

    // Read-modify-write pipeline
    logic        read_hit;
    logic        read_drain;
    logic [8:0]  read_bin;
    logic        capture_hit;
    logic        capture_drain;
    logic [8:0]  capture_bin;
    logic [31:0] capture_data;
    logic        forward_one;
    logic        forward_two;
    logic        written_one;
    logic [8:0]  written_one_bin;
    logic [31:0] written_one_count;
    logic [31:0] written_two_count;

    // Drain accumulators
    logic [31:0] running_total;
    logic [31:0] running_peak_count;
    logic [8:0]  running_peak_bin;
    logic [31:0] next_total;
    logic        new_peak;

    // SRAM ports
    logic        port0_enable;
    logic [8:0]  port0_bin;
    logic [31:0] port0_count;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] port0_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        port1_enable;
    logic [8:0]  port1_bin;
    logic [31:0] port1_read_data;

    logic        overrun_clear_seen;
    logic        pilot_hit;
    logic        engine_occupied;
    logic        hit_accept;
    logic        hit_read;
    logic        drain_starting;
    logic        drain_ending;
    logic        drain_read;
    logic        clear_starting;
    logic [31:0] forwarded_count;

    // Decode the stage 9 photon
    assign pilot_hit      = hit_valid & hit_in_block & hit_in_window;
    assign drain_starting = close_mark & !drain_active & !clear_active;
    assign drain_ending   = drain_active & (drain_step == DRAIN_LAST_STEP);

    // A hit at the edge where a drain or clear starts would collide with
    // its first accesses, so it is refused like one that arrives later
    assign engine_occupied = drain_active | close_mark | clear_active | clear_pending | clear_start;
    assign hit_accept      = pilot_hit & !engine_occupied;

    // Skip the read of a bin written at the same edge, whose data the SRAM
    // leaves undefined; the count then comes from the write two ahead
    assign hit_read = hit_accept & !(capture_hit & (capture_bin == hit_bin));

    // Read the bins in order from the second edge after the close
    assign drain_read = drain_active & (drain_step != 10'd0) & (drain_step <= 10'd512);

    assign port1_enable = hit_read | drain_read;
    assign port1_bin    = drain_active ? (drain_step[8:0] - 9'd1) : hit_bin;

    // Track the drain steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_active <= 1'b0;
            drain_step   <= 10'd0;
        end else if (drain_starting) begin
            drain_active <= 1'b1;
            drain_step   <= 10'd0;
        end else if (drain_active) begin
            drain_active <= !drain_ending;
            drain_step   <= drain_step + 10'd1;
        end
    end

    // Sequence the clear
    assign clear_starting = (clear_start | clear_pending) & !drain_starting & !(drain_active & !drain_ending);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active  <= 1'b0;
            clear_pending <= 1'b1;
            clear_bin     <= 9'd0;
            clear_done    <= 1'b0;
        end else begin
            if (clear_starting) begin
                clear_active  <= 1'b1;
                clear_pending <= 1'b0;
                clear_bin     <= 9'd0;
            end else if (clear_start) begin
                clear_pending <= 1'b1;
            end else if (clear_active) begin
                clear_active <= (clear_bin != LAST_BIN);
                clear_bin    <= clear_bin + 9'd1;
            end

            if (clear_start) begin
                clear_done <= 1'b0;
            end else if (clear_active & !clear_starting & (clear_bin == LAST_BIN)) begin
                clear_done <= 1'b1;
            end
        end
    end

    // Stage 10 read address
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_hit   <= 1'b0;
            read_drain <= 1'b0;
        end else begin
            read_hit   <= hit_accept;
            read_drain <= drain_read;
        end
    end

    always_ff @(posedge clk) begin
        if (hit_accept | drain_read) begin
            read_bin <= port1_bin;
        end
    end

    // Stage 11 read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_hit   <= 1'b0;
            capture_drain <= 1'b0;
            forward_one   <= 1'b0;
            forward_two   <= 1'b0;
        end else begin
            capture_hit   <= read_hit;
            capture_drain <= read_drain;
            forward_one   <= capture_hit & (capture_bin == read_bin);
            forward_two   <= written_one & (written_one_bin == read_bin);
        end
    end

    always_ff @(posedge clk) begin
        if (read_hit | read_drain) begin
            capture_bin  <= read_bin;
            capture_data <= port1_read_data;
        end
    end

    // Forward the two previous writes
    always_comb begin
        if (forward_one) begin
            forwarded_count = written_one_count;
        end else if (forward_two) begin
            forwarded_count = written_two_count;
        end else begin
            forwarded_count = capture_data;
        end
    end

    // Stage 12 write, one source at a time
    always_comb begin
        port0_enable = capture_hit | read_drain | clear_active;
        port0_count  = 32'd0;
        if (clear_active) begin
            port0_bin = clear_bin;
        end else if (read_drain) begin
            port0_bin = read_bin;
        end else begin
            port0_bin   = capture_bin;
            port0_count = forwarded_count + 32'd1;
        end
    end

    // Remember the last two hit writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_one <= 1'b0;
        end else begin
            written_one <= capture_hit;
        end
    end

    always_ff @(posedge clk) begin
        written_one_bin   <= capture_bin;
        written_one_count <= port0_count;
        written_two_count <= written_one_count;
    end

    trk_sram_512x32 u_ram (
        .clk      (clk),
        .test_mode(test_mode),
        .p0_enable(port0_enable),
        .p0_write (1'b1),
        .p0_mask  (4'hF),
        .p0_addr  (port0_bin),
        .p0_wdata (port0_count),
        .p0_rdata (port0_read_data),
        .p1_enable(port1_enable),
        .p1_addr  (port1_bin),
        .p1_rdata (port1_read_data)
    );

    // Accumulate the drained bins
    assign next_total = running_total + capture_data;
    assign new_peak   = capture_data > running_peak_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running_total      <= 32'd0;
            running_peak_count <= 32'd0;
            running_peak_bin   <= 9'd0;
        end else if (drain_starting) begin
            running_total      <= 32'd0;
            running_peak_count <= 32'd0;
            running_peak_bin   <= 9'd0;
        end else if (capture_drain) begin
            running_total <= next_total;
            if (new_peak) begin
                running_peak_count <= capture_data;
                running_peak_bin   <= capture_bin;
            end
        end
    end

    // Publish after the last bin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total       <= 32'd0;
            peak_count  <= 32'd0;
            peak_bin    <= 9'd0;
            drain_count <= 8'd0;
        end else if (capture_drain & (capture_bin == LAST_BIN)) begin
            total       <= next_total;
            peak_count  <= new_peak ? capture_data : running_peak_count;
            peak_bin    <= new_peak ? capture_bin : running_peak_bin;
            drain_count <= drain_count + 8'd1;
        end
    end

    // Count refused pilot photons
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_of_window <= 32'd0;
        end else if (hit_valid & !hit_accept) begin
            out_of_window <= out_of_window + 32'd1;
        end
    end

    // Clear overrun only at the first edge of a clear request, because the
    // request can stay high for more than one edge and must not erase an
    // overrun that happens meanwhile
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_clear_seen <= 1'b0;
            overrun            <= 1'b0;
        end else begin
            overrun_clear_seen <= overrun_clear;
            if (pilot_hit & engine_occupied) begin
                overrun <= 1'b1;
            end else if (overrun_clear & !overrun_clear_seen) begin
                overrun <= 1'b0;
            end
        end
    end

    assign busy = read_hit | capture_hit;

endmodule
