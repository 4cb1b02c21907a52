// Clock root, divider and reset sequencer

module trk_clocks (
    input  logic clk_core,
    input  logic scan_clk,
    input  logic test_mode,
    input  logic rst_n,
    output logic clk_root,
    output logic en_cfg,
    output logic en_sym,
    output logic rst_dom_n
);

    logic       r0;
    logic       r1;
    logic       r2;
    logic [1:0] phase;
    logic       rst_dom_q;

    // Select the shift clock in test mode
    trk_clock_mux u_root_mux (
        .clk_func(clk_core),
        .clk_test(scan_clk),
        .select  (test_mode),
        .clk_out (clk_root)
    );

    // Synchronize both edges of the chip reset
    trk_sync u_reset_sync (
        .clk(clk_root),
        .d  (rst_n),
        .q  (r0)
    );

    // Stop the divided clocks low before the domains enter reset, and
    // restart them on the first edge after the domains leave it
    always_ff @(posedge clk_root) begin
        r1        <= r0;
        r2        <= r1;
        phase     <= r1 ? phase + 2'd1 : 2'd0;
        en_cfg    <= r1 ? phase[0] : r0;
        en_sym    <= r1 ? (phase == 2'd3) : r0;
        rst_dom_q <= r0 | r2;
    end

    // Hold the domain reset inactive in test mode, so that a shift through
    // these registers cannot clear the chains
    assign rst_dom_n = rst_dom_q | test_mode;

endmodule
