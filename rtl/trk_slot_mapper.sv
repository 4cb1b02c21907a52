// Slot mapper for one hypothesis

module trk_slot_mapper (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] in_ts,
    input  logic        in_accept,
    input  logic [31:0] epoch_cur,
    input  logic [31:0] epoch_prov,
    input  logic [27:0] inv_cur,
    input  logic [27:0] inv_prov,
    input  logic [31:0] t_end,
    input  logic        t_end_valid,
    input  logic        prov_valid,
    input  logic [27:0] offset,
    output logic        map_valid,
    output logic        map_past,
    output logic [11:0] map_symbol,
    output logic [7:0]  map_slot,
    output logic [3:0]  map_subslot,
    output logic        busy
);

    // Only p[51:0] is needed, so the product is formed modulo 2^52
    localparam int WIDTH = 52;

    typedef logic [WIDTH-1:0] row_t;

    logic [3:0]  valid;
    logic [3:0]  past;

    logic [31:0] diff_cur;
    logic [31:0] diff_prov;
    logic [27:0] inverse_cur;
    logic [27:0] inverse_prov;
    logic        past_now;
    logic        use_prov;

    logic [31:0] diff;
    logic [27:0] inverse;

    row_t partial [28];
    row_t level1 [19];
    row_t level2 [13];
    row_t level3 [9];
    row_t level4 [6];
    row_t level5 [4];
    row_t level6 [3];
    row_t level7 [2];
    row_t rows4 [6];
    row_t rows5 [2];
    row_t product;
    logic [23:0] fields;

    function automatic row_t carry_of(input row_t a, input row_t b, input row_t c);
        carry_of = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // Compute both candidates in parallel
    assign past_now     = t_end_valid & ((in_ts - t_end) < 32'h8000_0000);
    assign diff_cur     = in_ts - epoch_cur;
    assign diff_prov    = in_ts - epoch_prov;
    assign inverse_cur  = inv_cur + offset;
    assign inverse_prov = inv_prov + offset;

    assign use_prov     = past_now & prov_valid;

    // Stage 2 select
    always_ff @(posedge clk) begin
        diff    <= use_prov ? diff_prov : diff_cur;
        inverse <= use_prov ? inverse_prov : inverse_cur;
    end

    // Valid and past flags of stages 2 to 5
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 4'd0;
            past  <= 4'd0;
        end else begin
            valid <= {valid[2:0], in_accept};
            past  <= {past[2:0], in_accept & past_now};
        end
    end

    // Form the partial products
    always_comb begin
        for (int j = 0; j < 28; j++) begin
            partial[j] = inverse[j] ? (row_t'(diff) << j) : '0;
        end
    end

    // Reduce 28 rows to 6 with four carry-save levels
    always_comb begin
        for (int g = 0; g < 9; g++) begin
            level1[g]     = partial[3*g] ^ partial[3*g+1] ^ partial[3*g+2];
            level1[9 + g] = carry_of(partial[3*g], partial[3*g+1], partial[3*g+2]);
        end
        level1[18] = partial[27];

        for (int g = 0; g < 6; g++) begin
            level2[g]     = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
            level2[6 + g] = carry_of(level1[3*g], level1[3*g+1], level1[3*g+2]);
        end
        level2[12] = level1[18];

        for (int g = 0; g < 4; g++) begin
            level3[g]     = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
            level3[4 + g] = carry_of(level2[3*g], level2[3*g+1], level2[3*g+2]);
        end
        level3[8] = level2[12];

        for (int g = 0; g < 3; g++) begin
            level4[g]     = level3[3*g] ^ level3[3*g+1] ^ level3[3*g+2];
            level4[3 + g] = carry_of(level3[3*g], level3[3*g+1], level3[3*g+2]);
        end
    end

    // Stage 3 register
    always_ff @(posedge clk) begin
        rows4 <= level4;
    end

    // Reduce 6 rows to 2 with three carry-save levels
    always_comb begin
        for (int g = 0; g < 2; g++) begin
            level5[g]     = rows4[3*g] ^ rows4[3*g+1] ^ rows4[3*g+2];
            level5[2 + g] = carry_of(rows4[3*g], rows4[3*g+1], rows4[3*g+2]);
        end

        level6[0] = level5[0] ^ level5[1] ^ level5[2];
        level6[1] = carry_of(level5[0], level5[1], level5[2]);
        level6[2] = level5[3];

        level7[0] = level6[0] ^ level6[1] ^ level6[2];
        level7[1] = carry_of(level6[0], level6[1], level6[2]);
    end

    // Stage 4 register
    always_ff @(posedge clk) begin
        rows5 <= level7;
    end

    // Stage 5 final add
    assign product = rows5[0] + rows5[1];

    always_ff @(posedge clk) begin
        fields <= 24'(product >> 28);
    end

    // Stage 6 field register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_valid <= 1'b0;
            map_past  <= 1'b0;
        end else begin
            map_valid <= valid[3];
            map_past  <= past[3];
        end
    end

    always_ff @(posedge clk) begin
        map_symbol  <= fields[23:12];
        map_slot    <= fields[11:4];
        map_subslot <= fields[3:0];
    end

    assign busy = (|valid) | map_valid;

endmodule
