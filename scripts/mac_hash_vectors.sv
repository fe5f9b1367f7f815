// -----------------------------------------------------------------------------
// mac_hash_vectors.sv : hash vectors of mac_hash for listed MACs
// -----------------------------------------------------------------------------

module mac_hash_vectors;

    parameter int HASH_BITS = 9;
    parameter int COUNT     = 512;

    logic [47:0]          mac;
    logic [HASH_BITS-1:0] h0;
    logic [HASH_BITS-1:0] h1;
    logic [47:0]          macs [COUNT];
    string                mac_file;
    string                vector_file;
    int                   vectors;

    mac_hash u_mac_hash (
        .mac (mac),
        .h0  (h0),
        .h1  (h1)
    );

    initial begin
        if (!$value$plusargs("macs=%s", mac_file) || !$value$plusargs("vectors=%s", vector_file)) begin
            $fatal(1, "mac_hash_vectors: +macs=FILE and +vectors=FILE are needed");
        end
        $readmemh(mac_file, macs);
        vectors = $fopen(vector_file, "w");
        if (vectors == 0) begin
            $fatal(1, "mac_hash_vectors: cannot write %s", vector_file);
        end

        for (int i = 0; i < COUNT; i++) begin
            mac = macs[i];
            #1;
            $fwrite(vectors, "%012h %03h %03h\n", mac, h0, h1);
        end

        $fclose(vectors);
        $finish;
    end

endmodule
