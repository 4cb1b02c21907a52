// Four-state reset bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real core_half_ns      = 5.5555;
  localparam int  rst_n_low_cycles  = 16;
  localparam int  aresetn_low_edges = 4;
  localparam int  watch_cycles      = 800;
  localparam int  response_timeout  = 64;
  localparam int  rerun_cycles      = 500;

  // Divided clock schedule, in clk_core rising edges after a change of rst_n,
  // where edge 1 is the first that samples the new level
  localparam int  first_pulse_edge  = 4;
  localparam int  last_pulse_edge   = 4;
  localparam int  min_watched_edges = 400;
  localparam int  divided_count     = 5;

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

  // Divided clocks at the ports and at the gate outputs
  // The gate instances keep their RTL names through synthesis and layout,
  // but the flat netlist spells each as one escaped identifier.
  wire [divided_count-1:0] divided;
  string divided_names [divided_count] = '{"cfg_clk_out", "clk_cfg_regs", "sym_clk_out", "clk_sym_loop",
                                           "clk_sym_pack"};
  int    divided_periods [divided_count] = '{2, 2, 4, 4, 4};

  assign divided[0] = cfg_clk_out;
  assign divided[2] = sym_clk_out;
`ifdef RESET_X_NETLIST
  assign divided[1] = dut.\u_gate_cfg_regs.u_cell .GCLK;
  assign divided[3] = dut.\u_gate_sym_loop.u_cell .GCLK;
  assign divided[4] = dut.\u_gate_sym_pack.u_cell .GCLK;
`else
  assign divided[1] = dut.u_gate_cfg_regs.u_cell.GCLK;
  assign divided[3] = dut.u_gate_sym_loop.u_cell.GCLK;
  assign divided[4] = dut.u_gate_sym_pack.u_cell.GCLK;
`endif

  // Count every rise, glitches included
  int      rises [divided_count];
  realtime last_rise [divided_count];

  for (genvar i = 0; i < divided_count; i++) begin : g_rise
    always @(divided[i])
      if (divided[i] === 1'b1) begin
        rises[i]++;
        last_rise[i] = $realtime;
      end
  end

  // Schedule state
  // rst_n is sampled at each clk_core rising edge as the synchronizer's
  // first stage samples it. The bench changes rst_n only between edges.
  int      core_edge       = 0;
  realtime core_rise       = 0.0;
  bit      rst_n_high      = 1'b0;
  int      release_edge    = 0;
  int      assert_edge     = 0;
  int      releases        = 0;
  int      clock_misses    = 0;
  int      release_misses  = 0;
  int      release_watched = 0;
  int      total_watched   = 0;
  int      rises_seen [divided_count];
  int      first_rise [divided_count];
  int      pulses [divided_count];

  function automatic int after_release();
    return core_edge - release_edge + 1;
  endfunction

  function automatic bit in_release_window();
    return releases > 0 && (assert_edge < release_edge || core_edge < assert_edge + last_pulse_edge);
  endfunction

  function automatic bit pulse_due(int period);
    if (!in_release_window() || after_release() < first_pulse_edge)
      return 1'b0;
    return (after_release() - first_pulse_edge) % period == 0;
  endfunction

  function automatic string edge_name();
    if (releases == 0)
      return $sformatf("clk_core edge %0d before the first release", core_edge);
    return $sformatf("clk_core edge %0d after release %0d", after_release(), releases);
  endfunction

  task automatic clock_miss(string message);
    clock_misses++;
    release_misses++;
    if (clock_misses <= 20)
      $error("reset_x: %s at %s (%0t)", message, edge_name(), $realtime);
  endtask

  // Check each divided clock 1 ns after every clk_core edge
  always @(clk_core) begin
    int new_rises;
    bit due;

    if (clk_core === 1'b1) begin
      core_edge++;
      core_rise = $realtime;
      if (rst_n === 1'b1 && !rst_n_high) begin
        release_edge    = core_edge;
        releases++;
        release_misses  = 0;
        release_watched = 0;
        first_rise      = '{default: 0};
      end else if (rst_n !== 1'b1 && rst_n_high) begin
        assert_edge = core_edge;
      end
      rst_n_high = rst_n === 1'b1;
    end
    #1;

    if (!watch_core) begin
      rises_seen = rises;
    end else if (clk_core === 1'b1) begin
      if (in_release_window()) begin
        release_watched++;
        total_watched++;
      end
      for (int i = 0; i < divided_count; i++) begin
        new_rises     = rises[i] - rises_seen[i];
        rises_seen[i] = rises[i];
        due           = pulse_due(divided_periods[i]);
        if (releases > 0 && new_rises > 0 && first_rise[i] == 0)
          first_rise[i] = after_release();
        if (due && (new_rises != 1 || last_rise[i] < core_rise || divided[i] !== 1'b1))
          clock_miss($sformatf("%s did not rise once with the edge (%0d rises, now %b)",
                               divided_names[i], new_rises, divided[i]));
        else if (!due && (new_rises != 0 || divided[i] !== 1'b0))
          clock_miss($sformatf("%s rose off the schedule (%0d rises, now %b)",
                               divided_names[i], new_rises, divided[i]));
        if (due)
          pulses[i]++;
      end
    end else begin
      for (int i = 0; i < divided_count; i++) begin
        new_rises     = rises[i] - rises_seen[i];
        rises_seen[i] = rises[i];
        if (new_rises != 0 || divided[i] !== 1'b0)
          clock_miss($sformatf("%s is %b after the falling edge that follows (%0d rises)",
                               divided_names[i], divided[i], new_rises));
      end
    end
  end

  // Report the schedule of the latest release
  task automatic report_release();
    string firsts;
    bit    late;

    firsts = "";
    late   = 1'b0;
    for (int i = 0; i < divided_count; i++) begin
      firsts = {firsts, $sformatf(" %s %0d", divided_names[i], first_rise[i])};
      if (first_rise[i] != first_pulse_edge)
        late = 1'b1;
    end
    $display("reset_x: release %0d: first rises at clk_core edge%s", releases, firsts);

    if (late) begin
      clock_misses++;
      $error("reset_x: release %0d: a divided clock did not first rise at clk_core edge %0d", releases,
             first_pulse_edge);
    end
    if (release_watched < min_watched_edges) begin
      clock_misses++;
      $error("reset_x: release %0d: only %0d clk_core edges watched, not %0d", releases, release_watched,
             min_watched_edges);
    end
    if (late || release_misses > 0 || release_watched < min_watched_edges)
      $display("reset_x: release %0d: the divided clocks missed their schedule, %0d misses in %0d edges watched",
               releases, release_misses, release_watched);
    else
      $display("reset_x: release %0d: clk_cfg and clk_sym rose with every second and fourth clk_core edge from edge %0d, %0d edges watched",
               releases, first_pulse_edge, release_watched);
  endtask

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
      $display("reset_x: %0d clk_core cycles after the AXI reset, %0d misses, %0d clock schedule misses, %0d clk_cfg and %0d clk_sym pulses",
               cycle + 100, misses, clock_misses, pulses[0], pulses[2]);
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

    // Reset the core again
    // Assert rst_n just after a clk_sym pulse, so that both divided clocks
    // are due at the fourth edge after the assertion, the last that may
    // carry a pulse. Release it soon after a rising edge this time.
    @(posedge sym_clk_out);
    #2;
    rst_n = 1'b0;
    $display("reset_x: rst_n asserted at %0t", $realtime);
    repeat (rst_n_low_cycles) @(posedge clk_core);
    report_release();
    #2;
    rst_n = 1'b1;
    $display("reset_x: rst_n released at %0t", $realtime);

    for (int cycle = 0; cycle < rerun_cycles; cycle += 100) begin
      repeat (100) @(posedge clk_core);
      $display("reset_x: %0d clk_core cycles after the second release, %0d misses, %0d clock schedule misses",
               cycle + 100, misses, clock_misses);
    end

    // Read the ID once more over the restarted clk_cfg
    axi_read(14'h000, data);
    if (data !== block_id) begin
      misses++;
      $error("reset_x: ID reads 0x%h after the second release, not 0x%h", data, block_id);
    end
    repeat (20) @(posedge clk_core);
    report_release();

    if (clock_misses > 0 || total_watched == 0) begin
      $error("reset_x: FAIL, the divided clocks missed their schedule, %0d misses", clock_misses);
      $fatal(1);
    end
    $display("reset_x: clk_cfg and clk_sym rose with every second and fourth clk_core edge from edge %0d after the release, %0d edges watched over %0d releases",
             first_pulse_edge, total_watched, releases);

    if (misses > 0 || samples == 0) begin
      $error("reset_x: FAIL, %0d unknown outputs in %0d samples", misses, samples);
      $fatal(1);
    end
    $display("reset_x: PASS, %0d samples with every control output known", samples);
    $finish;
  end

endmodule
