// Pilot blocks and discriminator

module trk_pilot #(
    parameter int HYPOTHESES = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_mode,
    input  logic [HYPOTHESES-1:0]    map_valid,
    input  logic [HYPOTHESES-1:0]    map_past,
    input  logic [HYPOTHESES*12-1:0] map_symbol,
    input  logic [HYPOTHESES*8-1:0]  map_slot,
    input  logic [HYPOTHESES*4-1:0]  map_subslot,
    input  logic [2:0]               act_track_hyp,
    input  logic [6:0]               act_pilot_len,
    input  logic                     tracking,
    input  logic                     tracking_start,
    input  logic [31:0]              now,
    input  logic                     now_valid,
    input  logic [31:0]              t_end,
    input  logic                     t_end_valid,
    input  logic [3:0]               block_index,
    input  logic                     commit,
    input  logic                     mem_request,
    input  logic                     mem_write,
    input  logic [9:0]               mem_address,
    input  logic [7:0]               mem_write_data,
    output logic [7:0]               mem_read_data,
    output logic                     mem_done,
    output logic                     hit_valid,
    output logic                     hit_in_block,
    output logic [HYPOTHESES-1:0]    hit_in_window,
    output logic [HYPOTHESES*9-1:0]  hit_bin,
    output logic                     close_mark,
    output logic                     data_valid,
    output logic [23:0]              data_tag,
    output logic [15:0]              sum_early,
    output logic [15:0]              sum_late,
    output logic [15:0]              sum_background,
    output logic                     sums_final,
    output logic [3:0]               close_seq,
    output logic                     close_waiting,
    output logic [31:0]              pilot_count,
    output logic                     busy
);

    // Closes wait this long past the block end, 16 cycles in 10 ps units
    localparam logic [31:0] CLOSE_GUARD = 32'd17776;

    logic                        valid_in;
    logic                        past_in;
    logic [11:0]                 symbol_in;
    logic [7:0]                  slot_in;
    logic [3:0]                  subslot_in;
    logic                        pilot_in;
    logic                        block_open;
    logic                        block_closed;
    logic                        guard_passed;
    logic                        close_now;
    logic                        in_block_in;

    logic                        valid_classified;
    logic                        pilot_classified;
    logic                        in_block_classified;
    logic                        close_classified;
    logic [HYPOTHESES*12-1:0]    symbols_classified;
    logic [HYPOTHESES*8-1:0]     slots_classified;
    logic [HYPOTHESES*4-1:0]     subslots_classified;
    logic [11:0]                 symbol_classified;
    logic [7:0]                  slot_classified;
    logic [3:0]                  subslot_classified;

    logic                        valid_looked_up;
    logic                        pilot_looked_up;
    logic                        in_block_looked_up;
    logic                        close_looked_up;
    logic [HYPOTHESES*12-1:0]    symbols_looked_up;
    logic [HYPOTHESES*8-1:0]     slots_looked_up;
    logic [HYPOTHESES*4-1:0]     subslots_looked_up;
    logic [11:0]                 symbol_looked_up;
    logic [7:0]                  slot_looked_up;
    logic [3:0]                  subslot_looked_up;
    logic [7:0]                  expected_slot;
    logic [7:0]                  expected_data;

    logic [HYPOTHESES*20-1:0]    window_offset;
    logic [HYPOTHESES-1:0]       window_hit;
    logic [HYPOTHESES*9-1:0]     window_bin;
    logic                        tracked_in_window;
    logic                        on_expected;
    logic                        early_hit;
    logic                        late_hit;
    logic                        background_hit;
    logic                        early_class;
    logic                        late_class;
    logic                        background_class;

    logic [15:0]                 early_running;
    logic [15:0]                 late_running;
    logic [15:0]                 background_running;
    logic [15:0]                 early_final;
    logic [15:0]                 late_final;
    logic [15:0]                 background_final;
    logic [15:0]                 early_running_next;
    logic [15:0]                 late_running_next;
    logic [15:0]                 background_running_next;
    logic [15:0]                 early_final_next;
    logic [15:0]                 late_final_next;
    logic [15:0]                 background_final_next;
    logic                        waiting_next;
    logic                        closed_next;

    logic                        memory_issued;
    logic                        memory_reading;
    logic                        memory_issue;
    logic [7:0]                  memory_data;

    // Select the tracked hypothesis
    always_comb begin
        valid_in   = map_valid[0];
        past_in    = map_past[0];
        symbol_in  = map_symbol[11:0];
        slot_in    = map_slot[7:0];
        subslot_in = map_subslot[3:0];
        for (int h = 1; h < HYPOTHESES; h++) begin
            if (32'(act_track_hyp) == h) begin
                valid_in   = map_valid[h];
                past_in    = map_past[h];
                symbol_in  = map_symbol[h*12 +: 12];
                slot_in    = map_slot[h*8 +: 8];
                subslot_in = map_subslot[h*4 +: 4];
            end
        end
    end

    // Classify and decide the close
    // A photon that meets a close here travels behind the mark, so it is not
    // in block.
    always_comb begin
        pilot_in         = symbol_in[7:0] < {1'b0, act_pilot_len};
        block_open       = t_end_valid && !block_closed;
        guard_passed     = now - t_end - CLOSE_GUARD < 32'h80000000;
        close_now        = tracking && block_open && ((valid_in && past_in) || (now_valid && guard_passed));
        in_block_in      = pilot_in && symbol_in[11:8] == block_index && !past_in && block_open && !close_now;
    end

    // Register stage 7
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_classified <= 1'b0;
            close_classified <= 1'b0;
        end else begin
            valid_classified <= valid_in;
            close_classified <= close_now;
        end
    end

    always_ff @(posedge clk) begin
        pilot_classified    <= pilot_in;
        in_block_classified <= in_block_in;
        symbols_classified  <= map_symbol;
        slots_classified    <= map_slot;
        subslots_classified <= map_subslot;
        symbol_classified   <= symbol_in;
        slot_classified     <= slot_in;
        subslot_classified  <= subslot_in;
    end

    // Look up the expected slot
    trk_sram_1024x8 u_ram (
        .clk      (clk),
        .test_mode(test_mode),
        .p0_enable(memory_issue),
        .p0_write (mem_write),
        .p0_mask  (1'b1),
        .p0_addr  (mem_address),
        .p0_wdata (mem_write_data),
        .p0_rdata (memory_data),
        .p1_enable(valid_in && pilot_in),
        .p1_addr  ({symbol_in[11:8], symbol_in[5:0]}),
        .p1_rdata (expected_data)
    );

    // Register stage 8
    // A close still in flight when tracking restarts is dropped, so that it
    // cannot close the new block 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_looked_up <= 1'b0;
            close_looked_up <= 1'b0;
        end else begin
            valid_looked_up <= valid_classified;
            close_looked_up <= close_classified && !tracking_start;
        end
    end

    always_ff @(posedge clk) begin
        pilot_looked_up    <= pilot_classified;
        in_block_looked_up <= in_block_classified;
        symbols_looked_up  <= symbols_classified;
        slots_looked_up    <= slots_classified;
        subslots_looked_up <= subslots_classified;
        symbol_looked_up   <= symbol_classified;
        slot_looked_up     <= slot_classified;
        subslot_looked_up  <= subslot_classified;
        expected_slot      <= expected_data;
    end

    // Compute window offsets and bins
    always_comb begin
        for (int h = 0; h < HYPOTHESES; h++) begin
            window_offset[h*20 +: 20] = {symbols_looked_up[h*12 +: 12], slots_looked_up[h*8 +: 8]}
                                        - {symbol_looked_up, expected_slot} + 20'd16;
            window_hit[h]             = window_offset[h*20+5 +: 15] == 15'd0;
            window_bin[h*9 +: 9]      = {window_offset[h*20 +: 5], subslots_looked_up[h*4 +: 4]};
        end
    end

    // Classify for the discriminator
    always_comb begin
        tracked_in_window = {1'b0, slot_looked_up} - {1'b0, expected_slot} + 9'd16 < 9'd32;
        on_expected       = slot_looked_up == expected_slot;
        early_hit         = in_block_looked_up && on_expected && !subslot_looked_up[3];
        late_hit          = in_block_looked_up && on_expected && subslot_looked_up[3];
        background_hit    = in_block_looked_up && tracked_in_window && !on_expected;
    end

    // Register stage 9
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid        <= 1'b0;
            data_valid       <= 1'b0;
            close_mark       <= 1'b0;
            early_class      <= 1'b0;
            late_class       <= 1'b0;
            background_class <= 1'b0;
        end else begin
            hit_valid        <= valid_looked_up && pilot_looked_up;
            data_valid       <= valid_looked_up && !pilot_looked_up;
            close_mark       <= close_looked_up && !tracking_start;
            early_class      <= valid_looked_up && early_hit;
            late_class       <= valid_looked_up && late_hit;
            background_class <= valid_looked_up && background_hit;
        end
    end

    always_ff @(posedge clk) begin
        hit_in_block  <= in_block_looked_up;
        hit_in_window <= window_hit;
        hit_bin       <= window_bin;
        data_tag      <= {symbol_looked_up, slot_looked_up, subslot_looked_up};
    end

    // Update the discriminator sums
    always_comb begin
        early_running_next      = early_running;
        late_running_next       = late_running;
        background_running_next = background_running;
        early_final_next        = early_final;
        late_final_next         = late_final;
        background_final_next   = background_final;
        waiting_next            = close_waiting;
        closed_next             = block_closed;
        if (tracking_start) begin
            early_running_next      = '0;
            late_running_next       = '0;
            background_running_next = '0;
            early_final_next        = '0;
            late_final_next         = '0;
            background_final_next   = '0;
            waiting_next            = 1'b0;
            closed_next             = 1'b0;
        end else begin
            if (close_now) begin
                closed_next = 1'b1;
            end
            if (commit) begin
                closed_next  = 1'b0;
                waiting_next = 1'b0;
            end
            if (close_mark) begin
                early_final_next        = early_running;
                late_final_next         = late_running;
                background_final_next   = background_running;
                early_running_next      = '0;
                late_running_next       = '0;
                background_running_next = '0;
                waiting_next            = 1'b1;
            end else begin
                if (early_class && early_running != '1) begin
                    early_running_next = early_running + 16'd1;
                end
                if (late_class && late_running != '1) begin
                    late_running_next = late_running + 16'd1;
                end
                if (background_class && background_running != '1) begin
                    background_running_next = background_running + 16'd1;
                end
            end
        end
    end

    // Register stage 10
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_running      <= '0;
            late_running       <= '0;
            background_running <= '0;
            early_final        <= '0;
            late_final         <= '0;
            background_final   <= '0;
            close_waiting      <= 1'b0;
            block_closed       <= 1'b0;
            close_seq          <= '0;
            sum_early          <= '0;
            sum_late           <= '0;
            sum_background     <= '0;
            sums_final         <= 1'b0;
            pilot_count        <= '0;
        end else begin
            early_running      <= early_running_next;
            late_running       <= late_running_next;
            background_running <= background_running_next;
            early_final        <= early_final_next;
            late_final         <= late_final_next;
            background_final   <= background_final_next;
            close_waiting      <= waiting_next;
            block_closed       <= closed_next;
            sum_early          <= waiting_next ? early_final_next : early_running_next;
            sum_late           <= waiting_next ? late_final_next : late_running_next;
            sum_background     <= waiting_next ? background_final_next : background_running_next;
            sums_final         <= waiting_next;
            if (close_mark && !tracking_start) begin
                close_seq <= close_seq + 4'd1;
            end
            if (hit_valid) begin
                pilot_count <= pilot_count + 32'd1;
            end
        end
    end

    // Serve the register file on port 0
    // mem_done rises one cycle after the access and falls after mem_request
    // has fallen, so a clk_cfg edge always sees both levels.
    assign memory_issue = mem_request && !mem_done && !memory_issued;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_issued  <= 1'b0;
            memory_reading <= 1'b0;
            mem_done       <= 1'b0;
        end else if (memory_issued) begin
            memory_issued <= 1'b0;
            mem_done      <= 1'b1;
        end else if (mem_done && !mem_request) begin
            mem_done <= 1'b0;
        end else if (memory_issue) begin
            memory_issued  <= 1'b1;
            memory_reading <= !mem_write;
        end
    end

    always_ff @(posedge clk) begin
        if (memory_issued && memory_reading) begin
            mem_read_data <= memory_data;
        end
    end

    assign busy = valid_classified || valid_looked_up || hit_valid || data_valid;

endmodule
