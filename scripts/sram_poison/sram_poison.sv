// Unknown SRAM read data between accesses

module trk_sram_poison (
    input logic clk,
    input logic access
);

    int unsigned poisoned = 0;

    // Make the read data unknown 1 ns after each clock edge that the gates
    // hold back, as a macro clocked on every edge gives it, until the next
    // edge with an access
    always @(posedge clk) begin
        if (access !== 1'b1) begin
            #1;
            force u_macro.dout0 = 'x;
            force u_macro.dout1 = 'x;
            poisoned++;
        end else begin
            release u_macro.dout0;
            release u_macro.dout1;
        end
    end

    final begin
        $display("sram_poison: %m: read data unknown after %0d edges without an access", poisoned);
    end

endmodule

bind trk_sram_512x32 trk_sram_poison u_poison (.clk(clk), .access(access));
bind trk_sram_256x32 trk_sram_poison u_poison (.clk(clk), .access(access));
bind trk_sram_1024x8 trk_sram_poison u_poison (.clk(clk), .access(access));
