// SHIFT AND COMPARE
// Chain lengths come from +lengths=FILE, one hex length per chain. A bit driven before
// rising edge t must appear at scan_out after rising edge t + length - 1.

reg [15:0] length [0:CHAINS-1];
reg [8*256-1:0] lengths_file;
integer longest;
integer cycles;
integer chain;
integer cycle;
integer seed = 1;
integer mismatches [0:CHAINS-1];
integer unknown [0:CHAINS-1];
integer failed = 0;
reg sent [0:CHAINS-1][0:65535];

initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
        $display("ERROR no +lengths=FILE");
        $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
        length[chain] = 16'hxxxx;
    $readmemh(lengths_file, length);

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (^length[chain] === 1'bx || length[chain] == 0) begin
            $display("ERROR no length for chain %0d", chain);
            $finish;
        end
        if (length[chain] > longest)
            longest = length[chain];
        mismatches[chain] = 0;
        unknown[chain] = 0;
    end
    cycles = longest + CHECKED_BITS;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        @(negedge clk);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (cycle >= length[chain] && cycle < length[chain] + CHECKED_BITS) begin
                if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
                    unknown[chain] = unknown[chain] + 1;
                else if (scan_out[chain] !== sent[chain][cycle - length[chain]])
                    mismatches[chain] = mismatches[chain] + 1;
            end
            sent[chain][cycle] = $random(seed);
            scan_in[chain] = sent[chain][cycle];
        end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (mismatches[chain] == 0 && unknown[chain] == 0)
            $display("pass  chain %0d: %0d bits out after %0d cycles", chain, CHECKED_BITS, length[chain]);
        else begin
            $display("FAIL  chain %0d length %0d: %0d wrong, %0d unknown of %0d bits",
                     chain, length[chain], mismatches[chain], unknown[chain], CHECKED_BITS);
            failed = failed + 1;
        end
    end
    $display("SCAN %0s: %0d of %0d chains failed", failed ? "FAIL" : "PASS", failed, CHAINS);
    $finish;
end
