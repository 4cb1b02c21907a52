// Close mark spacing check

`timescale 1ns/1ps

module trk_close_check (
    input logic clk,
    input logic rst_n,
    input logic close_mark
);

  logic [1:0] recent = 2'b00;
  longint     edges = 0;
  longint     last_close = -1;
  longint     closest = -1;
  int         closes = 0;

  // A close mark within two edges of the one before swaps the banks back while
  // updates of the first swap are still in flight, and a slot count is lost
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent     <= 2'b00;
      last_close <= -1;
    end else begin
      if (close_mark) begin
        if (recent != 2'b00)
          $error("trk_close_check: close marks %0d cycles apart at %0t",
                 edges - last_close, $realtime);
        if (last_close >= 0 && (closest < 0 || edges - last_close < closest))
          closest = edges - last_close;
        last_close <= edges;
        closes++;
      end
      recent <= {recent[0], close_mark};
    end
    edges <= edges + 1;
  end

  final begin
    string seen;
    seen = $sformatf("%0d close marks seen", closes);
    if (closes == 1) seen = "1 close mark seen";
    if (closest >= 0)
      $display("trk_close_check: %s, the closest two %0d cycles apart", seen, closest);
    else
      $display("trk_close_check: %s, none after another in one reset", seen);
  end

endmodule

bind trk_packer trk_close_check u_close_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .close_mark(close_mark)
);

`ifdef TRK_CLOSE_FORCE

// Put a close into the pilot unit's stage 8 register after clk_core edges
// N - 1 and N + 1, where +close_force=N, so that close marks reach the packer
// two cycles apart and the check must fire. The register is written once
// rather than forced, because a forced register in Verilator is seen one edge
// late by some of its readers.
module trk_close_force;

  int first = 9000;

  initial begin
    void'($value$plusargs("close_force=%d", first));
    $display("trk_close_force: closes put into stage 8 after clk_core edges %0d and %0d",
             first - 1, first + 1);
    wait (gaggenau_trk_tb.edge_count == first - 2);
    @(posedge gaggenau_trk_tb.clk_core);
    #1 gaggenau_trk_tb.dut.u_pilot.close_looked_up = 1'b1;
    @(posedge gaggenau_trk_tb.clk_core);
    @(posedge gaggenau_trk_tb.clk_core);
    #1 gaggenau_trk_tb.dut.u_pilot.close_looked_up = 1'b1;
  end

endmodule

bind gaggenau_trk_tb trk_close_force u_close_force ();

`endif
