// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real half_period_ns = 20.0;
  localparam int  chains         = 8;
  localparam int  settle_cycles  = 8;

  logic              scan_clk  = 1'b0;
  logic [chains-1:0] scan_in   = '0;
  logic [chains-1:0] scan_out;
  logic [chains-1:0] sampled;
  logic [15:0]       lfsr [chains];
  logic              shifting  = 1'b0;
  int                cycles;
  int                trace;

  gaggenau_trk dut (
    .clk_core     (1'b0),
    .rst_n        (1'b1),
    .tdc_ts       (32'd0),
    .tdc_valid    (1'b0),
    .tdc_drop     (4'd0),
    .sym_data     (),
    .sym_valid    (),
    .sym_clk_out  (),
    .rst_sym_n    (1'b1),
    .s_axi_awaddr (14'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (),
    .s_axi_bresp  (),
    .s_axi_bvalid (),
    .s_axi_bready (1'b0),
    .s_axi_araddr (14'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata  (),
    .s_axi_rresp  (),
    .s_axi_rvalid (),
    .s_axi_rready (1'b0),
    .s_axi_aresetn(1'b1),
    .cfg_clk_out  (),
    .scan_clk     (scan_clk),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(half_period_ns) scan_clk = ~scan_clk;

  // Step a 16-bit Fibonacci LFSR (taps 16, 14, 13, 11)
  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    string trace_name;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("scan_shift_tb: +cycles=N and +trace=FILE are required");
      $fatal(1);
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: cannot write %s", trace_name);
      $fatal(1);
    end
    for (int chain = 0; chain < chains; chain++)
      lfsr[chain] = 16'hace1 + 16'(chain * 16'h1357);

    // Let the clock and reset sequencer, which is not scanned, settle on scan_clk
    repeat (settle_cycles) @(negedge scan_clk);
    $display("scan_shift_tb: shifting %0d cycles on %0d chains", cycles, chains);
    shifting = 1'b1;

    // Sample scan_out and drive the next bit at each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      sampled = scan_out;
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[chain] = lfsr[chain][15];
        lfsr[chain]    = lfsr_next(lfsr[chain]);
      end
      $fwrite(trace, "%0d %b %b\n", cycle, scan_in, sampled);
      if (cycle % 500 == 0)
        $display("scan_shift_tb: cycle %0d", cycle);
    end

    shifting = 1'b0;
    $fclose(trace);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
