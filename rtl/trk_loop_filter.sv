// Tracking loop filter

module trk_loop_filter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sym_reset,
    input  logic        tracking,
    input  logic [15:0] sum_early,
    input  logic [15:0] sum_late,
    input  logic [15:0] sum_background,
    input  logic        sums_final,
    input  logic [3:0]  close_seq,
    input  logic [55:0] base_epoch,
    input  logic [39:0] base_width,
    input  logic [43:0] base_inverse,
    input  logic [31:0] base_delta,
    input  logic [3:0]  cfg_kp_shift,
    input  logic [5:0]  cfg_ki_shift,
    input  logic [63:0] cfg_doppler,
    input  logic        cfg_commit_toggle,
    output logic [55:0] loop_epoch,
    output logic [39:0] loop_width,
    output logic [43:0] loop_inverse,
    output logic        loop_valid,
    output logic        loop_final,
    output logic [3:0]  loop_seq,
    output logic        loop_toggle,
    output logic [15:0] loop_error,
    output logic [15:0] loop_sum_early,
    output logic [15:0] loop_sum_late,
    output logic [15:0] loop_sum_background,
    output logic [23:0] loop_rate
);

    logic               captured;
    logic [15:0]        early_held;
    logic [15:0]        late_held;
    logic [15:0]        background_held;
    logic               final_held;
    logic [3:0]         seq_held;
    logic [55:0]        epoch_held;
    logic [39:0]        width_held;
    logic [43:0]        inverse_held;
    logic [31:0]        delta_held;

    logic [3:0]         kp_shift;
    logic [5:0]         ki_shift;
    logic [63:0]        doppler;
    logic               toggle_seen;

    logic [63:0]        accumulator;
    logic [3:0]         last_seq;
    logic               last_seq_valid;

    logic [16:0]        sum_total;
    logic signed [16:0] sum_difference;
    logic [4:0]         leading_one;
    logic signed [28:0] difference_scaled;
    logic signed [15:0] difference_normalized;
    logic signed [15:0] error;
    logic signed [15:0] phase_step;
    logic [63:0]        accumulator_next;
    logic signed [39:0] aid;
    logic signed [43:0] error_extended;
    logic signed [43:0] error_rate;
    logic signed [44:0] rate_sum;
    logic signed [23:0] rate;
    logic signed [40:0] width_signed;
    logic signed [44:0] inverse_signed;
    logic signed [32:0] delta_signed;
    logic signed [64:0] width_product;
    logic signed [39:0] width_step;
    logic signed [68:0] inverse_product;
    logic signed [43:0] inverse_step;
    logic signed [56:0] delta_product;
    logic signed [55:0] delta_step;
    logic signed [56:0] phase_product;
    logic signed [55:0] phase_term;
    logic [55:0]        epoch_next;
    logic [39:0]        width_next;
    logic [43:0]        inverse_next;
    logic               commit_result;

    // Normalize the phase error
    always_comb begin
        sum_total      = {1'b0, early_held} + {1'b0, late_held};
        sum_difference = {1'b0, late_held} - {1'b0, early_held};
        leading_one    = 5'd0;
        for (int i = 0; i < 17; i++) begin
            if (sum_total[i]) begin
                leading_one = 5'(i);
            end
        end
        difference_scaled     = {sum_difference, 12'd0};
        difference_normalized = 16'(difference_scaled >>> leading_one);
        error                 = (sum_total == 17'd0) ? 16'sd0 : difference_normalized;
        phase_step            = error >>> kp_shift;
    end

    // Accumulate the Doppler rate
    always_comb begin
        accumulator_next = accumulator + doppler;
        aid              = accumulator_next[63:24] - accumulator[63:24];
    end

    // Saturate the width correction
    always_comb begin
        error_extended = {error, 28'd0};
        error_rate     = error_extended >>> ki_shift;
        rate_sum       = 45'(error_rate) + 45'(aid);
        if (rate_sum[44:23] == '0 || rate_sum[44:23] == '1) begin
            rate = rate_sum[23:0];
        end else if (rate_sum[44]) begin
            rate = 24'sh800000;
        end else begin
            rate = 24'sh7fffff;
        end
    end

    // Correct epoch, width and inverse
    always_comb begin
        width_signed    = {1'b0, width_held};
        inverse_signed  = {1'b0, inverse_held};
        delta_signed    = {1'b0, delta_held};
        width_product   = 65'(width_signed) * 65'(rate);
        width_step      = 40'(width_product >>> 40);
        inverse_product = 69'(inverse_signed) * 69'(rate);
        inverse_step    = 44'(inverse_product >>> 40);
        delta_product   = 57'(delta_signed) * 57'(rate);
        delta_step      = 56'(delta_product >>> 16);
        phase_product   = 57'(phase_step) * 57'(width_signed);
        phase_term      = 56'(phase_product >>> 12);
        width_next      = width_held + width_step;
        inverse_next    = inverse_held - inverse_step;
        epoch_next      = epoch_held - delta_step + phase_term;
        commit_result   = captured && final_held && (!last_seq_valid || seq_held != last_seq);
    end

    // Capture operands and register results
    always_ff @(posedge clk) begin
        early_held      <= sum_early;
        late_held       <= sum_late;
        background_held <= sum_background;
        epoch_held      <= base_epoch;
        width_held      <= base_width;
        inverse_held    <= base_inverse;
        delta_held      <= base_delta;
        loop_epoch      <= epoch_next;
        loop_width      <= width_next;
        loop_inverse    <= inverse_next;
    end

    // Track validity, sequence and accumulator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured            <= 1'b0;
            final_held          <= 1'b0;
            seq_held            <= '0;
            loop_valid          <= 1'b0;
            loop_final          <= 1'b0;
            loop_seq            <= '0;
            accumulator         <= '0;
            last_seq            <= '0;
            last_seq_valid      <= 1'b0;
            loop_error          <= '0;
            loop_sum_early      <= '0;
            loop_sum_late       <= '0;
            loop_sum_background <= '0;
            loop_rate           <= '0;
        end else if (sym_reset) begin
            captured            <= 1'b0;
            final_held          <= 1'b0;
            seq_held            <= '0;
            loop_valid          <= 1'b0;
            loop_final          <= 1'b0;
            loop_seq            <= '0;
            accumulator         <= '0;
            last_seq            <= '0;
            last_seq_valid      <= 1'b0;
            loop_error          <= '0;
            loop_sum_early      <= '0;
            loop_sum_late       <= '0;
            loop_sum_background <= '0;
            loop_rate           <= '0;
        end else begin
            captured   <= 1'b1;
            final_held <= sums_final;
            seq_held   <= close_seq;
            loop_valid <= captured;
            loop_final <= final_held;
            loop_seq   <= seq_held;
            if (commit_result) begin
                accumulator         <= accumulator_next;
                last_seq            <= seq_held;
                last_seq_valid      <= 1'b1;
                loop_error          <= error;
                loop_sum_early      <= early_held;
                loop_sum_late       <= late_held;
                loop_sum_background <= background_held;
                loop_rate           <= rate;
            end
            if (!tracking) begin
                accumulator <= '0;
            end
        end
    end

    // Flip the toggle at every result
    // The NCO loads each result once by this toggle, which no reset of the
    // clk_sym domain alone may move.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_toggle <= 1'b0;
        end else if (!sym_reset && captured) begin
            loop_toggle <= !loop_toggle;
        end
    end

    // Load the shadow gains and Doppler rate
    // They follow the register file at every edge while in reset, so the toggle
    // copy is in step when the domain leaves it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kp_shift    <= 4'd2;
            ki_shift    <= 6'd22;
            doppler     <= '0;
            toggle_seen <= 1'b0;
        end else if (sym_reset || cfg_commit_toggle != toggle_seen) begin
            kp_shift    <= cfg_kp_shift;
            ki_shift    <= cfg_ki_shift;
            doppler     <= cfg_doppler;
            toggle_seen <= cfg_commit_toggle;
        end
    end

endmodule
