// Decoder lanes and slot counts

module trk_packer (
    input  logic        clk,
    input  logic        clk_sym,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        data_valid,
    input  logic [23:0] data_tag,
    input  logic        close_mark,
    input  logic        sym_edge,
    input  logic        rst_sym_n,
    input  logic        photon_busy,
    input  logic        count_request,
    input  logic [7:0]  count_slot,
    output logic [31:0] count_data,
    output logic        count_done,
    output logic [95:0] sym_data,
    output logic [3:0]  sym_valid,
    output logic        sym_stop,
    output logic        sym_in_reset,
    output logic        sym_reset_next,
    output logic [31:0] data_count,
    output logic [7:0]  bank_seq,
    output logic        bank_readable,
    output logic        busy
);

    // Lanes
    logic [3:0]        lane_valid;
    logic [3:0][23:0]  lane_tag;
    logic [3:0]        lane_select;

    // Reset controller
    logic sym_request;
    logic path_empty;

    // Banks
    logic             accumulating_bank;
    logic             update_bank;
    logic [1:0][255:0] slot_known;
    logic [1:0]       swap_recent;

    // Read-modify-write pipeline
    logic        read_valid;
    logic        read_bank;
    logic [7:0]  read_slot;
    logic        capture_valid;
    logic        capture_bank;
    logic [7:0]  capture_slot;
    logic [31:0] capture_count;
    logic        capture_known;
    logic        written_one;
    logic        written_one_bank;
    logic [7:0]  written_one_slot;
    logic [31:0] written_one_count;
    logic        written_two;
    logic        written_two_bank;
    logic [7:0]  written_two_slot;
    logic [31:0] written_two_count;
    logic        forward_one;
    logic        forward_two;
    logic [31:0] base_count;
    logic [31:0] new_count;
    logic [7:0]  data_slot;

    // Count read port
    logic        count_pending;
    logic        count_issue;
    logic        count_reading;
    logic        count_bank;
    logic        count_known;
    logic [31:0] count_raw;

    // SRAM ports
    logic [1:0]       port0_enable;
    logic [1:0]       port0_write;
    logic [1:0][7:0]  port0_slot;
    logic [1:0][31:0] port0_read_data;
    logic [1:0]       port1_enable;
    logic [1:0][31:0] port1_read_data;

    assign data_slot = data_tag[11:4];

    // Pick the lowest free lane, or lane 0 at a clk_sym edge
    always_comb begin
        lane_select = 4'b0000;
        if (sym_edge || !lane_valid[0]) begin
            lane_select = 4'b0001;
        end else if (!lane_valid[1]) begin
            lane_select = 4'b0010;
        end else if (!lane_valid[2]) begin
            lane_select = 4'b0100;
        end else if (!lane_valid[3]) begin
            lane_select = 4'b1000;
        end
    end

    // Fill the lanes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 4'b0000;
        end else if (sym_edge) begin
            lane_valid <= {3'b000, data_valid};
        end else if (data_valid) begin
            lane_valid <= lane_valid | lane_select;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (data_valid && lane_select[lane]) begin
                lane_tag[lane] <= data_tag;
            end
        end
    end

    // Present the finished group
    // Unused lanes are driven as 0, so the port never shows stale tags.
    always_ff @(posedge clk_sym or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 4'b0000;
            sym_data  <= '0;
        end else if (sym_in_reset) begin
            sym_valid <= 4'b0000;
            sym_data  <= '0;
        end else begin
            sym_valid <= lane_valid;
            for (int lane = 0; lane < 4; lane++) begin
                sym_data[24*lane +: 24] <= lane_valid[lane] ? lane_tag[lane] : 24'd0;
            end
        end
    end

    // Sequence the clk_sym reset
    // The request is held until the domain is in reset, so a short pulse on
    // rst_sym_n is not lost while photons drain.
    assign path_empty = !photon_busy && !data_valid && (lane_valid == 4'b0000);

    // Reset state after the coming clk_sym edge
    // The loop filter takes it as its reset, so that it is cleared at the
    // edge at which the domain enters reset and runs at the edge it leaves.
    assign sym_reset_next = sym_in_reset ? sym_request : (sym_request && path_empty);

    always_ff @(posedge clk_sym or negedge rst_n) begin
        if (!rst_n) begin
            sym_request  <= 1'b0;
            sym_in_reset <= 1'b0;
        end else if (sym_in_reset) begin
            sym_request  <= !rst_sym_n;
            sym_in_reset <= sym_reset_next;
        end else begin
            sym_request  <= !rst_sym_n || sym_request;
            sym_in_reset <= sym_reset_next;
        end
    end

    assign sym_stop = sym_request | sym_in_reset;

    // Swap banks at the close mark
    // A photon that reaches stage 10 with the close mark already counts in
    // the new bank.
    assign update_bank   = close_mark ? !accumulating_bank : accumulating_bank;
    assign bank_readable = !accumulating_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulating_bank <= 1'b1;
            bank_seq          <= 8'd0;
            swap_recent       <= 2'b00;
        end else begin
            swap_recent <= {swap_recent[0], close_mark};
            if (close_mark) begin
                accumulating_bank <= !accumulating_bank;
                bank_seq          <= bank_seq + 8'd1;
            end
        end
    end

    // Track written slots
    // Closes are hundreds of cycles apart, so an update in flight never
    // meets the clear of its own bank.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_known <= '0;
        end else begin
            if (close_mark) begin
                slot_known[update_bank] <= '0;
            end
            if (capture_valid) begin
                slot_known[capture_bank][capture_slot] <= 1'b1;
            end
        end
    end

    // Count data photons
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_count <= 32'd0;
        end else if (data_valid) begin
            data_count <= data_count + 32'd1;
        end
    end

    // Stage 10 read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= 1'b0;
            capture_valid <= 1'b0;
            written_one   <= 1'b0;
            written_two   <= 1'b0;
        end else begin
            read_valid    <= data_valid;
            capture_valid <= read_valid;
            written_one   <= capture_valid;
            written_two   <= written_one;
        end
    end

    always_ff @(posedge clk) begin
        read_bank <= update_bank;
        read_slot <= data_slot;
    end

    // Stage 11 capture
    // The known bit is taken after the stage 10 edge, so that a bank cleared
    // at that edge reads as 0.
    always_ff @(posedge clk) begin
        capture_bank  <= read_bank;
        capture_slot  <= read_slot;
        capture_count <= port1_read_data[read_bank];
        capture_known <= slot_known[read_bank][read_slot];
    end

    // Forward the two previous writes
    assign forward_one = written_one && (written_one_bank == capture_bank) && (written_one_slot == capture_slot);
    assign forward_two = written_two && (written_two_bank == capture_bank) && (written_two_slot == capture_slot);

    always_comb begin
        if (forward_one) begin
            base_count = written_one_count;
        end else if (forward_two) begin
            base_count = written_two_count;
        end else if (capture_known) begin
            base_count = capture_count;
        end else begin
            base_count = 32'd0;
        end
    end

    assign new_count = base_count + 32'd1;

    // Stage 12 write
    always_ff @(posedge clk) begin
        written_one_bank  <= capture_bank;
        written_one_slot  <= capture_slot;
        written_one_count <= new_count;
        written_two_bank  <= written_one_bank;
        written_two_slot  <= written_one_slot;
        written_two_count <= written_one_count;
    end

    // Take a count read request
    // A read of the readable bank waits two edges after a swap, while the
    // last updates of the old bank are written. count_done is a level held
    // until the request falls.
    assign count_issue = count_pending && (swap_recent == 2'b00);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_pending <= 1'b0;
            count_reading <= 1'b0;
            count_done    <= 1'b0;
        end else begin
            count_reading <= count_issue;
            if (count_issue) begin
                count_pending <= 1'b0;
            end else if (count_request && !count_done && !count_reading) begin
                count_pending <= 1'b1;
            end
            if (count_reading) begin
                count_done <= 1'b1;
            end else if (!count_request) begin
                count_done <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (count_issue) begin
            count_bank  <= bank_readable;
            count_known <= slot_known[bank_readable][count_slot];
        end
        if (count_reading) begin
            count_raw <= port0_read_data[count_bank];
        end
    end

    assign count_data = count_known ? count_raw : 32'd0;

    // Drive the bank ports
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            port0_write[bank]  = capture_valid && (capture_bank == bank[0]);
            port0_enable[bank] = port0_write[bank] || (count_issue && (bank_readable == bank[0]));
            port0_slot[bank]   = port0_write[bank] ? capture_slot : count_slot;
            // Skip the read when port 0 writes the same slot at this edge,
            // because the SRAM leaves that read undefined and the count is
            // forwarded anyway.
            port1_enable[bank] = data_valid && (update_bank == bank[0])
                && !(port0_write[bank] && (capture_slot == data_slot));
        end
    end

    // Slot count banks
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        trk_sram_256x32 u_ram (
            .clk      (clk),
            .test_mode(test_mode),
            .p0_enable(port0_enable[bank]),
            .p0_write (port0_write[bank]),
            .p0_mask  (4'b1111),
            .p0_addr  (port0_slot[bank]),
            .p0_wdata (new_count),
            .p0_rdata (port0_read_data[bank]),
            .p1_enable(port1_enable[bank]),
            .p1_addr  (data_slot),
            .p1_rdata (port1_read_data[bank])
        );
    end

    // Report work in flight
    assign busy = (lane_valid != 4'b0000) || read_valid || capture_valid;

endmodule
