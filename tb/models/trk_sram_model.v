// Dual-port SRAM behaviour

`timescale 1ns/1ps

// Bench access shared by every SRAM model: a count of port selects, and a
// request to fill every word of the memories with a given address width
package trk_sram_backdoor;
    int unsigned selects     = 0;
    int unsigned fill_serial = 0;
    int          fill_bits   = 0;
    logic [31:0] fill_value  = 32'd0;
endpackage

module trk_sram_model #(
    parameter ADDR_BITS = 9,
    parameter DATA_BITS = 32,
    parameter MASK_BITS = 4
) (
    input                      clk0,
    input                      csb0,
    input                      web0,
    input      [MASK_BITS-1:0] wmask0,
    input      [ADDR_BITS-1:0] addr0,
    input      [DATA_BITS-1:0] din0,
    output reg [DATA_BITS-1:0] dout0,
    input                      clk1,
    input                      csb1,
    input      [ADDR_BITS-1:0] addr1,
    output reg [DATA_BITS-1:0] dout1
);

    localparam BYTE_BITS = DATA_BITS / MASK_BITS;
    localparam WORDS     = 1 << ADDR_BITS;

    // Output hold after the rising edge and access time after the falling
    // edge, in ns, as in the macro's own model
    localparam HOLD_NS   = 1;
    localparam ACCESS_NS = 3;

    reg [DATA_BITS-1:0] memory [0:WORDS-1];

    reg                 read0;
    reg                 write0;
    reg [MASK_BITS-1:0] mask0;
    reg [ADDR_BITS-1:0] address0;
    reg [DATA_BITS-1:0] data0;
    reg                 read1;
    reg [ADDR_BITS-1:0] address1;

    integer byte_index;
    integer word_index;
    integer fill_seen = 0;

    // Read and write port
    always @(posedge clk0 or negedge clk0) begin
        if (clk0) begin
            if (trk_sram_backdoor::fill_serial != fill_seen
                && trk_sram_backdoor::fill_bits == ADDR_BITS) begin
                for (word_index = 0; word_index < WORDS; word_index = word_index + 1) begin
                    memory[word_index] <= trk_sram_backdoor::fill_value[DATA_BITS-1:0];
                end
            end
            fill_seen = trk_sram_backdoor::fill_serial;
            if (csb0 === 1'b0) begin
                trk_sram_backdoor::selects = trk_sram_backdoor::selects + 1;
            end
            read0    <= !csb0 && web0;
            write0   <= !csb0 && !web0;
            mask0    <= wmask0;
            address0 <= addr0;
            data0    <= din0;
            dout0    <= #(HOLD_NS) {DATA_BITS{1'bx}};
        end else if (write0) begin
            for (byte_index = 0; byte_index < MASK_BITS; byte_index = byte_index + 1) begin
                if (mask0[byte_index]) begin
                    memory[address0][byte_index*BYTE_BITS +: BYTE_BITS] <= data0[byte_index*BYTE_BITS +: BYTE_BITS];
                end
            end
        end else if (read0) begin
            dout0 <= #(ACCESS_NS) memory[address0];
        end
    end

    // Read port; a write to the same address in the same cycle leaves the
    // read data unknown
    always @(posedge clk1 or negedge clk1) begin
        if (clk1) begin
            if (csb1 === 1'b0) begin
                trk_sram_backdoor::selects = trk_sram_backdoor::selects + 1;
            end
            read1    <= !csb1;
            address1 <= addr1;
            dout1    <= #(HOLD_NS) {DATA_BITS{1'bx}};
        end else if (read1 && write0 && address1 == address0) begin
            dout1 <= #(ACCESS_NS) {DATA_BITS{1'bx}};
        end else if (read1) begin
            dout1 <= #(ACCESS_NS) memory[address1];
        end
    end

endmodule
