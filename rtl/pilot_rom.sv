// ===========================================================================
// pilot_rom.sv : PRBS9 pilot sign table
// ===========================================================================

module pilot_rom (
    input  logic [5:0] k,
    input  logic [1:0] j,
    output logic       p_i_neg,
    output logic       p_q_neg
);

    // -----------------------------------------------------------------------
    // Table
    // -----------------------------------------------------------------------

    // Entry {j, k} holds the chips 2 (48 j + k) and 2 (48 j + k) + 1 of the
    // PRBS9 x^9 + x^5 + 1 started from all ones. Rows j = 3 and columns k >= 48
    // are never addressed and hold 0.
    function automatic logic [511:0] pilot_table();
        logic [511:0] table_value;
        logic [8:0]   state;
        logic [287:0] chips;
        state = 9'h1ff;
        for (int n = 0; n < 288; n++) begin
            chips[n] = state[8] ^ state[4];
            state    = {state[7:0], chips[n]};
        end
        table_value = '0;
        for (int row = 0; row < 3; row++) begin
            for (int column = 0; column < 48; column++) begin
                table_value[2 * (64 * row + column)]     = chips[2 * (48 * row + column)];
                table_value[2 * (64 * row + column) + 1] = chips[2 * (48 * row + column) + 1];
            end
        end
        return table_value;
    endfunction

    localparam logic [511:0] PILOT_TABLE = pilot_table();

    // -----------------------------------------------------------------------
    // Lookup
    // -----------------------------------------------------------------------

    logic [1:0] entry;

    assign entry   = PILOT_TABLE[{j, k, 1'b0} +: 2];
    assign p_i_neg = entry[0];
    assign p_q_neg = entry[1];

endmodule
