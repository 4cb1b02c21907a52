// SRAM clock gates and read data between accesses

module trk_sram_poison (
    input logic clk,
    input logic p0_enable,
    input logic p1_enable,
    input logic scan_en,
    input logic port0_clock,
    input logic port1_clock
);

    int unsigned poisoned = 0;
    int unsigned opened   = 0;
    int unsigned faults   = 0;

    // Check that each gate opens exactly in the cycles with a port enable
    // or a shift, then make the read data unknown 1 ns after each edge that
    // the gates hold back, as a macro clocked on every edge gives it, until
    // the next edge with an access. Edges before the reset sets the enables
    // are left to the reset check.
    always @(posedge clk) begin
        logic open;
        open = p0_enable | p1_enable | scan_en;
        #0.1;
        if (!$isunknown(open)) begin
            if (port0_clock !== open || port1_clock !== open) begin
                faults++;
                if (faults <= 5)
                    $error("sram_poison: %m: port clocks %b %b at an edge with port enables %b %b",
                           port0_clock, port1_clock, p0_enable, p1_enable);
            end
            if (open) begin
                opened++;
                release u_macro.dout0;
                release u_macro.dout1;
            end else begin
                #0.9;
                force u_macro.dout0 = 'x;
                force u_macro.dout1 = 'x;
                poisoned++;
            end
        end
    end

    final begin
        $display("sram_poison: %m: gates opened at %0d edges, read data unknown after %0d edges without an access, %0d gate faults",
                 opened, poisoned, faults);
    end

endmodule

bind trk_sram_512x32 trk_sram_poison u_poison (.clk, .p0_enable, .p1_enable, .scan_en, .port0_clock, .port1_clock);
bind trk_sram_256x32 trk_sram_poison u_poison (.clk, .p0_enable, .p1_enable, .scan_en, .port0_clock, .port1_clock);
bind trk_sram_1024x8 trk_sram_poison u_poison (.clk, .p0_enable, .p1_enable, .scan_en, .port0_clock, .port1_clock);
