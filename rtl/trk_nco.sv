// Slot NCO

module trk_nco (
    input  logic        clk,
    input  logic        rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        tracking,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        tracking_start,
    input  logic [31:0] act_epoch_init,
    input  logic [39:0] act_width_init,
    input  logic [43:0] act_inv_init,
    input  logic [6:0]  act_pilot_len,
    input  logic [55:0] loop_epoch,
    input  logic [39:0] loop_width,
    input  logic [43:0] loop_inverse,
    input  logic        loop_valid,
    input  logic        loop_final,
    input  logic [3:0]  loop_seq,
    input  logic        loop_toggle,
    input  logic        sym_in_reset,
    input  logic        close_waiting,
    input  logic [3:0]  close_seq,
    output logic [31:0] epoch_cur,
    output logic [31:0] epoch_prov,
    output logic [27:0] inv_cur,
    output logic [27:0] inv_prov,
    output logic        prov_valid,
    output logic [31:0] t_end,
    output logic        t_end_valid,
    output logic [3:0]  block_index,
    output logic        commit,
    output logic [7:0]  commit_count,
    output logic [55:0] base_epoch,
    output logic [39:0] base_width,
    output logic [43:0] base_inverse,
    output logic [31:0] base_delta,
    output logic [55:0] nco_epoch,
    output logic [39:0] nco_width,
    output logic [43:0] nco_inverse
);

    // Newton steps after the first one at tracking start
    localparam logic [2:0] START_STEPS = 3'd5;

    localparam logic [2:0] STEP_IDLE         = 3'd0;
    localparam logic [2:0] STEP_LOAD_PRODUCT = 3'd1;
    localparam logic [2:0] STEP_PRODUCT      = 3'd2;
    localparam logic [2:0] STEP_LOAD_REFINE  = 3'd3;
    localparam logic [2:0] STEP_REFINE       = 3'd4;
    localparam logic [2:0] STEP_LOAD_END     = 3'd5;
    localparam logic [2:0] STEP_END          = 3'd6;
    localparam logic [2:0] STEP_FINISH       = 3'd7;

    logic [55:0] epoch;
    logic [39:0] width;
    logic [43:0] inverse;
    logic [43:0] inverse_refined;
    logic        first_block;
    logic [3:0]  committed_seq;
    logic        toggle_seen;

    logic        loop_loaded;
    logic        commit_ready;
    logic        commit_correct;
    logic        commit_plain;
    logic        commit_now;
    logic        start;
    logic [55:0] epoch_next;
    logic [39:0] width_next;
    logic [43:0] inverse_next;

    logic [2:0]  step;
    logic [5:0]  step_count;
    logic [2:0]  newton_left;
    logic        newton_from_inverse;
    logic        last_step;
    logic [43:0] newton_source;
    logic [57:0] accumulator;
    logic [52:0] multiplier;
    logic [56:0] multiplicand;
    logic [58:0] addend;
    logic [58:0] accumulator_sum;
    logic [57:0] accumulator_half;
    logic [52:0] refine_factor;
    logic [20:0] end_position;

    // Round to the mappers' 28 bits
    function automatic logic [27:0] round_inverse(input logic [28:0] value);
        logic [28:0] rounded;
        rounded = {1'b0, value[28:1]} + 29'(value[0]);
        return rounded[28] ? 28'hfffffff : rounded[27:0];
    endfunction

    // Choose the commit
    // A final result registered as the domain enters reset is still taken.
    always_comb begin
        loop_loaded    = loop_valid && loop_toggle != toggle_seen;
        commit_ready   = close_waiting && close_seq != committed_seq;
        commit_correct = commit_ready && loop_loaded && loop_final && loop_seq == close_seq;
        commit_plain   = commit_ready && sym_in_reset && !commit_correct;
        commit_now     = (commit_correct || commit_plain) && !tracking_start;
        start          = tracking_start || commit_now;
    end

    // Select the next current values
    always_comb begin
        epoch_next   = epoch;
        width_next   = width;
        inverse_next = inverse;
        if (tracking_start) begin
            epoch_next   = {act_epoch_init, 24'd0};
            width_next   = act_width_init;
            inverse_next = act_inv_init;
        end else if (commit_now) begin
            if (commit_correct) begin
                epoch_next   = loop_epoch;
                width_next   = loop_width;
                inverse_next = loop_inverse;
            end else begin
                inverse_next = inverse_refined;
            end
            if (block_index == 4'd0 && !first_block) begin
                epoch_next = epoch_next + {width_next[35:0], 20'd0};
            end
        end
    end

    // Update values and block state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch         <= '0;
            width         <= '0;
            inverse       <= '0;
            inv_cur       <= '0;
            block_index   <= '0;
            first_block   <= 1'b1;
            committed_seq <= '0;
            commit_count  <= '0;
        end else begin
            epoch   <= epoch_next;
            width   <= width_next;
            inverse <= inverse_next;
            inv_cur <= round_inverse(inverse_next[43:15]);
            if (tracking_start) begin
                block_index  <= '0;
                first_block  <= 1'b1;
                commit_count <= '0;
            end else if (commit_now) begin
                block_index   <= block_index + 4'd1;
                first_block   <= 1'b0;
                committed_seq <= close_seq;
                commit_count  <= commit_count + 8'd1;
            end
        end
    end

    // Load the provisional values once per loop result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
            epoch_prov  <= '0;
            inv_prov    <= '0;
            prov_valid  <= 1'b0;
        end else begin
            toggle_seen <= loop_toggle;
            if (loop_loaded) begin
                epoch_prov <= loop_epoch[55:24];
                inv_prov   <= round_inverse(loop_inverse[43:15]);
            end
            if (commit_now || sym_in_reset) begin
                prov_valid <= 1'b0;
            end else if (loop_loaded) begin
                prov_valid <= 1'b1;
            end
        end
    end

    // Select the multiplier operands
    always_comb begin
        newton_source = newton_from_inverse ? inverse : inverse_refined;
        last_step     = step_count == 6'd0;
        case (step)
            STEP_PRODUCT: multiplicand = {5'd0, newton_source, 8'd0};
            STEP_REFINE:  multiplicand = {newton_source, 13'd0};
            default:      multiplicand = {17'd0, width};
        endcase
        if (!multiplier[0]) begin
            addend = '0;
        end else if (step == STEP_REFINE && last_step) begin
            addend = -{2'd0, multiplicand};
        end else begin
            addend = {2'd0, multiplicand};
        end
        accumulator_sum  = {accumulator[57], accumulator} + addend;
        accumulator_half = 58'(accumulator_sum >> 1);
        refine_factor    = 53'h20000000000 - {1'b0, accumulator[51:0]};
        end_position     = {1'b0, block_index, 16'd0} + {6'd0, act_pilot_len, 8'd0};
        if (block_index == 4'd0 && !first_block) begin
            end_position = end_position + 21'h100000;
        end
    end

    // Step the background sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step                <= STEP_IDLE;
            step_count          <= '0;
            newton_left         <= '0;
            newton_from_inverse <= 1'b1;
            inverse_refined     <= '0;
            t_end               <= '0;
            t_end_valid         <= 1'b0;
        end else if (start) begin
            step                <= STEP_LOAD_PRODUCT;
            newton_left         <= tracking_start ? START_STEPS : 3'd0;
            newton_from_inverse <= 1'b1;
            t_end_valid         <= 1'b0;
        end else begin
            case (step)
                STEP_IDLE: begin
                end
                STEP_LOAD_PRODUCT: begin
                    step       <= STEP_PRODUCT;
                    step_count <= 6'd39;
                end
                STEP_PRODUCT: begin
                    step_count <= step_count - 6'd1;
                    if (last_step) begin
                        step <= STEP_LOAD_REFINE;
                    end
                end
                STEP_LOAD_REFINE: begin
                    step       <= STEP_REFINE;
                    step_count <= 6'd52;
                end
                STEP_REFINE: begin
                    step_count <= step_count - 6'd1;
                    if (last_step) begin
                        inverse_refined     <= accumulator_half[43:0];
                        newton_from_inverse <= 1'b0;
                        if (newton_left == 3'd0) begin
                            step <= STEP_LOAD_END;
                        end else begin
                            step        <= STEP_LOAD_PRODUCT;
                            newton_left <= newton_left - 3'd1;
                        end
                    end
                end
                STEP_LOAD_END: begin
                    step       <= STEP_END;
                    step_count <= 6'd20;
                end
                STEP_END: begin
                    step_count <= step_count - 6'd1;
                    if (last_step) begin
                        step <= STEP_FINISH;
                    end
                end
                STEP_FINISH: begin
                    step        <= STEP_IDLE;
                    t_end       <= accumulator[34:3];
                    t_end_valid <= 1'b1;
                end
            endcase
        end
    end

    // Shift and add
    // The accumulator shifts right at every step, so it ends as the product
    // floored by the step count. The multiplicands are shifted left to leave
    // the wanted floor, the factor of the refinement is signed and weighs its
    // top bit negative, and the end time starts from E.
    always_ff @(posedge clk) begin
        case (step)
            STEP_LOAD_PRODUCT: begin
                accumulator <= '0;
                multiplier  <= {13'd0, width};
            end
            STEP_LOAD_REFINE: begin
                accumulator <= '0;
                multiplier  <= refine_factor;
            end
            STEP_LOAD_END: begin
                accumulator <= {2'd0, epoch};
                multiplier  <= {32'd0, end_position};
            end
            STEP_PRODUCT, STEP_REFINE, STEP_END: begin
                accumulator <= accumulator_half;
                multiplier  <= {1'b0, multiplier[52:1]};
            end
            default: begin
            end
        endcase
    end

    assign commit       = commit_now;
    assign epoch_cur    = epoch[55:24];
    assign base_epoch   = epoch;
    assign base_width   = width;
    assign base_inverse = inverse_refined;
    assign base_delta   = t_end - epoch[55:24];
    assign nco_epoch    = epoch;
    assign nco_width    = width;
    assign nco_inverse  = inverse;

endmodule
