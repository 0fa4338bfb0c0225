// ============================================================================
// scan_shift_tb.sv : shift-mode run through every scan chain
// ============================================================================

// Built by tests/scan/run.sh with DUT and CHAINS defined (and TOP for a
// level with pclk), and run with +lengths=FILE (lines "chain length").

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS     = `CHAINS;
    localparam int MAX_LENGTH = 4096;

    // clocks and ports
    logic              clk;
    logic              pclk;
    logic              scan_en;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    int lengths  [CHAINS];
    int longest;
    int phase;
    int cycles;
    int errors;

    bit stimulus [CHAINS][4 * MAX_LENGTH];
    int first_error [CHAINS];
    int chain_errors [CHAINS];
    int measured [CHAINS];
    logic flushed [CHAINS];

`ifdef TOP
    `DUT u_dut (
        .clk      (clk),
        .rst_n    (1'b1),
        .pclk     (pclk),
        .presetn  (1'b1),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`else
    `DUT u_dut (
        .clk      (clk),
        .rst_n    (1'b1),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    // both clocks at the 10 ns shift period, in phase
    initial begin
        clk  = 1'b0;
        pclk = 1'b0;
        forever begin
            #5;
            clk  = ~clk;
            pclk = ~pclk;
        end
    end

    // expected output after the edge of cycle t
    // Each SDFH flop drives the inverse of its scan input, so a chain of
    // odd length inverts.
    function automatic bit expected(int chain, int t);
        int length;
        length = lengths[chain];
        return stimulus[chain][t - length + 1] ^ bit'(length & 1);
    endfunction

    initial begin
        string lengths_file;
        int file;
        int chain;
        int length;
        int count;
        bit [31:0] state;

        // chain lengths
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN ERROR no +lengths=FILE");
            $finish;
        end
        file = $fopen(lengths_file, "r");
        if (file == 0) begin
            $display("SCAN ERROR cannot open %s", lengths_file);
            $finish;
        end
        count   = 0;
        longest = 0;
        while ($fscanf(file, "%d %d", chain, length) == 2) begin
            if (chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH) begin
                $display("SCAN ERROR bad length entry: chain %0d length %0d", chain, length);
                $finish;
            end
            lengths[chain] = length;
            longest = (length > longest) ? length : longest;
            count++;
        end
        $fclose(file);
        if (count != CHAINS) begin
            $display("SCAN ERROR %0d chain lengths for %0d chains", count, CHAINS);
            $finish;
        end

        // zeros, ones, then a pattern of its own for every chain
        phase  = longest + 8;
        cycles = 4 * phase;
        for (chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9e3779b9 ^ (32'(chain) * 32'h01000193);
            for (int t = 0; t < cycles; t++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                if (t < phase) begin
                    stimulus[chain][t] = 1'b0;
                end else if (t < 2 * phase) begin
                    stimulus[chain][t] = 1'b1;
                end else begin
                    stimulus[chain][t] = state[0];
                end
            end
            first_error[chain]  = -1;
            chain_errors[chain] = 0;
            measured[chain]     = -1;
        end

        scan_en = 1'b1;
        scan_in = '0;
        errors  = 0;
        @(negedge clk);

        for (int t = 0; t < cycles; t++) begin
            for (chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = stimulus[chain][t];
            end
            @(posedge clk);
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain++) begin
                length = lengths[chain];

                // length as seen: the first ones change the flushed output
                if (t == phase - 1) begin
                    flushed[chain] = scan_out[chain];
                end
                if (t >= phase && measured[chain] < 0 && scan_out[chain] !== flushed[chain]) begin
                    measured[chain] = t - phase + 1;
                end

                // before cycle length - 1 the output shows the start state
                if (t >= length - 1) begin
                    if (scan_out[chain] !== expected(chain, t)) begin
                        if (first_error[chain] < 0) begin
                            first_error[chain] = t;
                        end
                        chain_errors[chain]++;
                    end
                end
            end
        end

        // verdict by chain
        for (chain = 0; chain < CHAINS; chain++) begin
            if (chain_errors[chain] != 0 || measured[chain] != lengths[chain]) begin
                errors++;
                $display("SCAN FAIL chain %0d: length %0d, seen %0d, %0d wrong bits from cycle %0d",
                         chain, lengths[chain], measured[chain], chain_errors[chain], first_error[chain]);
            end else begin
                $display("SCAN chain %0d: %0d flops, zeros, ones and pattern passed", chain, lengths[chain]);
            end
        end
        if (errors == 0) begin
            $display("SCAN PASS %0d chains, %0d cycles", CHAINS, cycles);
        end else begin
            $display("SCAN FAIL %0d of %0d chains", errors, CHAINS);
        end
        $finish;
    end

endmodule
