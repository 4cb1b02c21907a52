// Four-state reset bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real core_half_ns      = 5.5555;
  localparam int  rst_n_low_cycles  = 16;
  localparam int  aresetn_low_edges = 4;
  localparam int  watch_cycles      = 800;
  localparam int  response_timeout  = 64;

  // Block ID of the release under test (+block_id=HEX)
  logic [31:0] block_id      = 32'h7472_6B01;

  logic        clk_core      = 1'b0;
  logic        rst_n         = 1'b0;
  logic        rst_sym_n     = 1'b1;
  logic        s_axi_aresetn = 1'b0;
  logic [13:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_bready  = 1'b1;
  logic [13:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready  = 1'b1;

  logic [95:0] sym_data;
  logic [3:0]  sym_valid;
  logic        sym_clk_out;
  logic        cfg_clk_out;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [7:0]  scan_out;

  gaggenau_trk dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .tdc_ts       (32'd0),
    .tdc_valid    (1'b0),
    .tdc_drop     (4'd0),
    .sym_data     (sym_data),
    .sym_valid    (sym_valid),
    .sym_clk_out  (sym_clk_out),
    .rst_sym_n    (rst_sym_n),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_aresetn(s_axi_aresetn),
    .cfg_clk_out  (cfg_clk_out),
    .scan_clk     (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  always #(core_half_ns) clk_core = ~clk_core;

  // Watch windows
  // The clocks and the clk_sym outputs are reset by rst_n alone. The AXI
  // outputs come from channel state that only s_axi_aresetn resets, so they
  // are watched from its release.
  bit watch_core = 1'b0;
  bit watch_axi  = 1'b0;
  int misses     = 0;
  int samples    = 0;

  task automatic expect_known(string name, logic [31:0] value, int width);
    logic [31:0] mask;

    mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      misses++;
      if (misses <= 20)
        $error("reset_x: %s is %0b at %0t", name, value & mask, $realtime);
    end
  endtask

  // Sample the outputs 1 ns after each clk_core edge
  always @(clk_core) begin
    #1;
    if (watch_core) begin
      samples++;
      expect_known("cfg_clk_out", cfg_clk_out, 1);
      expect_known("sym_clk_out", sym_clk_out, 1);
      expect_known("sym_valid", sym_valid, 4);
    end
    if (watch_axi) begin
      expect_known("s_axi_awready", s_axi_awready, 1);
      expect_known("s_axi_wready", s_axi_wready, 1);
      expect_known("s_axi_bvalid", s_axi_bvalid, 1);
      expect_known("s_axi_arready", s_axi_arready, 1);
      expect_known("s_axi_rvalid", s_axi_rvalid, 1);
      if (s_axi_bvalid === 1'b1)
        expect_known("s_axi_bresp", s_axi_bresp, 2);
      if (s_axi_rvalid === 1'b1)
        expect_known("s_axi_rresp", s_axi_rresp, 2);
    end
  end

  // Drive the AXI inputs just after a cfg_clk_out rising edge
  task automatic cfg_step();
    @(posedge cfg_clk_out);
    #1;
  endtask

  task automatic axi_write(logic [13:0] address, logic [31:0] data);
    bit aw_taken;
    bit w_taken;
    int waited;

    cfg_step();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    waited        = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken  = s_axi_wvalid && s_axi_wready === 1'b1;
      cfg_step();
      if (aw_taken) s_axi_awvalid = 1'b0;
      if (w_taken) s_axi_wvalid = 1'b0;
      if (++waited > response_timeout) $fatal(1, "reset_x: write to 0x%h not taken", address);
    end
    while (s_axi_bvalid !== 1'b1) begin
      cfg_step();
      if (++waited > response_timeout) $fatal(1, "reset_x: no write response from 0x%h", address);
    end
    $display("reset_x: write 0x%h = 0x%h, bresp %b", address, data, s_axi_bresp);
    cfg_step();
  endtask

  task automatic axi_read(logic [13:0] address, output logic [31:0] data);
    bit ar_taken;
    int waited;

    cfg_step();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    waited        = 0;
    while (s_axi_arvalid) begin
      ar_taken = s_axi_arready === 1'b1;
      cfg_step();
      if (ar_taken) s_axi_arvalid = 1'b0;
      if (++waited > response_timeout) $fatal(1, "reset_x: read of 0x%h not taken", address);
    end
    while (s_axi_rvalid !== 1'b1) begin
      cfg_step();
      if (++waited > response_timeout) $fatal(1, "reset_x: no read response from 0x%h", address);
    end
    data = s_axi_rdata;
    $display("reset_x: read 0x%h = 0x%h, rresp %b", address, data, s_axi_rresp);
    cfg_step();
  endtask

  initial begin
    logic [31:0] data;

    void'($value$plusargs("block_id=%h", block_id));
    $timeformat(-9, 1, " ns", 0);

    // Hold rst_n low, then release it between clk_core edges
    $display("reset_x: rst_n low for %0d clk_core cycles", rst_n_low_cycles);
    repeat (rst_n_low_cycles) @(posedge clk_core);
    watch_core = 1'b1;
    @(negedge clk_core);
    rst_n = 1'b1;
    $display("reset_x: rst_n released at %0t", $realtime);

    // Hold s_axi_aresetn low over several cfg_clk_out edges
    repeat (aresetn_low_edges) cfg_step();
    s_axi_aresetn = 1'b1;
    watch_axi     = 1'b1;
    $display("reset_x: s_axi_aresetn released at %0t", $realtime);

    // Watch through the histogram clear
    for (int cycle = 0; cycle < watch_cycles; cycle += 100) begin
      repeat (100) @(posedge clk_core);
      $display("reset_x: %0d clk_core cycles after the AXI reset, %0d misses", cycle + 100, misses);
    end

    // Exercise both response channels
    axi_read(14'h000, data);
    if (data !== block_id) begin
      misses++;
      $error("reset_x: ID reads 0x%h, not 0x%h", data, block_id);
    end
    axi_write(14'h00c, 32'h0000_1602);

    // STATUS: every bit known, and no TDC loss, since tdc_drop stays 0
    axi_read(14'h008, data);
    if ($isunknown(data)) begin
      misses++;
      $error("reset_x: STATUS reads 0x%h, with unknown bits", data);
    end else if (data[6] !== 1'b0) begin
      misses++;
      $error("reset_x: STATUS.tdc_loss reads 1 with no TDC drop");
    end
    axi_read(14'h3ffc, data);
    repeat (20) @(posedge clk_core);

    if (misses > 0 || samples == 0) begin
      $error("reset_x: FAIL, %0d unknown outputs in %0d samples", misses, samples);
      $fatal(1);
    end
    $display("reset_x: PASS, %0d samples with every control output known", samples);
    $finish;
  end

endmodule
