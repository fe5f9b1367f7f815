// -----------------------------------------------------------------------------
// mac_hash.sv : two address table hashes of a MAC address
// -----------------------------------------------------------------------------

module mac_hash (
    input  logic [47:0] mac,
    output logic [8:0]  h0,
    output logic [8:0]  h1
);

    // -------------------------------------------------------------------------
    // 9-bit chunks
    // -------------------------------------------------------------------------

    logic [8:0] chunk0;
    logic [8:0] chunk1;
    logic [8:0] chunk2;
    logic [8:0] chunk3;
    logic [8:0] chunk4;
    logic [8:0] chunk5;

    assign chunk0 = mac[8:0];
    assign chunk1 = mac[17:9];
    assign chunk2 = mac[26:18];
    assign chunk3 = mac[35:27];
    assign chunk4 = mac[44:36];
    assign chunk5 = {6'b0, mac[47:45]};

    // -------------------------------------------------------------------------
    // Plain and rotated folds
    // -------------------------------------------------------------------------

    assign h0 = chunk0 ^ chunk1 ^ chunk2 ^ chunk3 ^ chunk4 ^ chunk5;

    assign h1 = chunk0
              ^ {chunk1[7:0], chunk1[8]}
              ^ {chunk2[6:0], chunk2[8:7]}
              ^ {chunk3[5:0], chunk3[8:6]}
              ^ {chunk4[4:0], chunk4[8:5]}
              ^ {chunk5[3:0], chunk5[8:4]};

endmodule
