// ===========================================================================
// sram_shift_stub.sv : SRAM stand-in for the scan shift simulation
// ===========================================================================

// The macro is in no chain. Its outputs are unknown, so any path from the
// functional side into a chain turns the chain's output unknown.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    assign dout0 = 'x;
    assign dout1 = 'x;

endmodule
