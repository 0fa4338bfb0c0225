// ============================================================================
// cpe_tb.sv : self-checking top-level testbench of cpe_top
// ============================================================================

`timescale 1ns/1ps

module cpe_tb;

    // ------------------------------------------------------------------------
    // Program operations, as written by tests/gen_cases.py
    // ------------------------------------------------------------------------

    localparam logic [7:0] OP_END         = 8'h00;
    localparam logic [7:0] OP_CURVE       = 8'h01;
    localparam logic [7:0] OP_BOOK        = 8'h02;
    localparam logic [7:0] OP_APB_WRITE   = 8'h03;
    localparam logic [7:0] OP_APB_READ    = 8'h04;
    localparam logic [7:0] OP_APB_POLL    = 8'h05;
    localparam logic [7:0] OP_EXPECT      = 8'h06;
    localparam logic [7:0] OP_WAIT_CURVE  = 8'h07;
    localparam logic [7:0] OP_WAIT_BOOK   = 8'h08;
    localparam logic [7:0] OP_WAIT_QUOTES = 8'h09;
    localparam logic [7:0] OP_WAIT_APB    = 8'h0A;
    localparam logic [7:0] OP_IDLE        = 8'h0B;
    localparam logic [7:0] OP_QUOTE_READY = 8'h0C;
    localparam logic [7:0] OP_RESET       = 8'h0D;
    localparam logic [7:0] OP_FIGURE      = 8'h0E;
    localparam logic [7:0] OP_SNAPSHOT    = 8'h0F;
    localparam logic [7:0] OP_DRIFT       = 8'h10;
    localparam logic [7:0] OP_STEP        = 8'h11;
    localparam logic [7:0] OP_WAIT_RESET  = 8'h12;
    localparam logic [7:0] OP_SHARE       = 8'h13;
    localparam logic [7:0] OP_PRICE       = 8'h14;
    localparam logic [7:0] OP_BOOK_HOLD   = 8'h15;
    localparam logic [7:0] OP_SHARE_WAIT  = 8'h16;
    localparam logic [7:0] OP_HEADER      = 8'h7F;

    localparam int READY_HIGH       = 0;
    localparam int READY_RANDOM     = 1;
    localparam int READY_EVERY      = 3;

    localparam int PROGRAM_WORDS    = 65536;
    localparam int MAX_SLICES       = 8;
    localparam int MAX_INSTRUMENTS  = MAX_SLICES * 256;
    localparam int WAIT_LIMIT       = 50000;
    localparam int ERROR_LIMIT      = 20;
    localparam int REVAL_LIMIT      = 1072;

    // book stall and swap wait with every slice idle
    localparam int BOOK_STALL_LIMIT = 8;
    localparam int SWAP_WAIT_LIMIT  = 16;

    // The acknowledge of an access that needs the clk domain crosses a
    // two-flop synchronizer into pclk after the request edge.
    localparam int CLK_ACCESS_EDGES = 4;

    // A port must refuse transfers from this sampling edge after its raw
    // reset is seen low (two synchronizer edges, the slice's extra register
    // and the register that drives the port) until two edges after release.
    localparam int CLK_GUARD_START  = 5;
    localparam int PCLK_GUARD_START = 4;
    localparam int GUARD_END        = 2;

    localparam logic [63:0] CURVE_PROBE = 64'h0000_1fff_ffff_ffff;
    localparam logic [63:0] BOOK_PROBE  = 64'h0000_0000_0000_1f00;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic clk;
    logic pclk;
    logic rst_n;
    logic presetn;

    logic curve_valid;
    wire         curve_ready;
    logic [63:0] curve_data;

    wire         quote_valid;
    logic quote_ready;
    wire  [79:0] quote_data;

    logic book_valid;
    wire         book_ready;
    logic [63:0] book_data;

    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    cpe_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .curve_valid (curve_valid),
        .curve_ready (curve_ready),
        .curve_data  (curve_data),
        .quote_valid (quote_valid),
        .quote_ready (quote_ready),
        .quote_data  (quote_data),
        .book_valid  (book_valid),
        .book_ready  (book_ready),
        .book_data   (book_data),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_in     ('0),
        .scan_out    ()
    );

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    logic [127:0] program_words [0:PROGRAM_WORDS-1];
    logic [79:0]  expected_quotes [MAX_SLICES][$];
    string        test_name;
    int           seed;
    int           slices          = MAX_SLICES;
    int           step            = 0;
    int           errors          = 0;
    longint       cycle           = 0;
    longint       watchdog_cycles = 1000000;
    bit           finished        = 1'b0;
    bit           started         = 1'b0;

    int curve_beats     = 0;
    int book_beats      = 0;
    int apb_accesses    = 0;
    int quotes_seen     = 0;
    int quotes_expected = 0;
    int resets_applied  = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH ERROR cycle %0d step %0d: %s", cycle, step, message);
        if (errors >= ERROR_LIMIT) begin
            finish_run();
        end
    endtask

    task automatic finish_run();
        int pending;
        pending = 0;
        for (int s = 0; s < MAX_SLICES; s++) begin
            pending += expected_quotes[s].size();
        end
        $display("BENCH SUMMARY test=%s cycles=%0d curve=%0d book=%0d apb=%0d quotes=%0d/%0d resets=%0d pending=%0d errors=%0d",
                 test_name, cycle, curve_beats, book_beats, apb_accesses, quotes_seen, quotes_expected,
                 resets_applied, pending, errors);
        if (errors == 0 && finished) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real period_ns;
    real clk_high_ns;
    real clk_low_ns;
    real pclk_phase_ns;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.909;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        clk_high_ns   = $floor(period_ns * 500.0) / 1000.0;
        clk_low_ns    = period_ns - clk_high_ns;
        pclk_phase_ns = 1.0 + ($urandom % 8000) / 1000.0;
    end

    initial begin
        clk = 1'b0;
        #(0.1);
        forever begin
            #(clk_low_ns);
            clk = 1'b1;
            #(clk_high_ns);
            clk = 1'b0;
        end
    end

    initial begin
        pclk = 1'b0;
        #(pclk_phase_ns);
        forever begin
            #(5.0);
            pclk = 1'b1;
            #(5.0);
            pclk = 1'b0;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
            finish_run();
        end
    end

    // ------------------------------------------------------------------------
    // Reset guards
    // ------------------------------------------------------------------------

    // Edges that sampled the raw reset low, and edges since its release
    int clk_low_edges   = 0;
    int clk_high_edges  = 0;
    bit clk_was_reset   = 1'b0;
    int pclk_low_edges  = 0;
    int pclk_high_edges = 0;
    bit pclk_was_reset  = 1'b0;

    function automatic bit clk_guarded();
        return (clk_low_edges >= CLK_GUARD_START) ||
               (clk_was_reset && clk_low_edges == 0 && clk_high_edges <= GUARD_END);
    endfunction

    function automatic bit pclk_guarded();
        return (pclk_low_edges >= PCLK_GUARD_START) ||
               (pclk_was_reset && pclk_low_edges == 0 && pclk_high_edges <= GUARD_END);
    endfunction

    function automatic bit clk_quiet();
        return (clk_low_edges > 0) || (clk_high_edges <= GUARD_END + 2);
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            clk_low_edges  <= clk_low_edges + 1;
            clk_high_edges <= 0;
            if (clk_low_edges + 1 >= CLK_GUARD_START) begin
                clk_was_reset <= 1'b1;
            end
        end else begin
            clk_low_edges <= 0;
            if (clk_high_edges < 1000000) begin
                clk_high_edges <= clk_high_edges + 1;
            end
        end
    end

    always @(posedge pclk) begin
        if (!presetn) begin
            pclk_low_edges  <= pclk_low_edges + 1;
            pclk_high_edges <= 0;
            if (pclk_low_edges + 1 >= PCLK_GUARD_START) begin
                pclk_was_reset <= 1'b1;
            end
        end else begin
            pclk_low_edges <= 0;
            if (pclk_high_edges < 1000000) begin
                pclk_high_edges <= pclk_high_edges + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Curve driver
    // ------------------------------------------------------------------------

    logic [127:0] curve_queue[$];
    int           curve_shown   = 0;
    int           curve_taken   = 0;
    bit           curve_probe   = 1'b0;
    bit           curve_measure = 1'b0;
    bit           curve_quiet   = 1'b0;
    int           swap_wait     = 0;
    int           curve_wait    = 0;

    int     measure_count  = 0;
    int     measured_count = 0;
    longint measure_start  = 0;

    // A beat is in flight while shown and taken differ. During a reset the
    // driver offers a probe beat, and the beat in flight is abandoned.
    always @(negedge clk) begin
        if (!rst_n) begin
            curve_valid <= 1'b1;
            curve_data  <= CURVE_PROBE;
            curve_probe <= 1'b1;
            curve_shown <= curve_taken;
            curve_wait  <= 0;
        end else if (curve_shown == curve_taken) begin
            curve_valid <= 1'b0;
            curve_probe <= 1'b0;
            if (curve_queue.size() > 0) begin
                if (curve_wait < int'(curve_queue[0][119:96])) begin
                    curve_wait <= curve_wait + 1;
                end else begin
                    curve_valid   <= 1'b1;
                    curve_data    <= curve_queue[0][63:0];
                    curve_measure <= curve_queue[0][64];
                    curve_quiet   <= curve_queue[0][65];
                    curve_shown   <= curve_shown + 1;
                    curve_wait    <= 0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (curve_valid && curve_ready) begin
            if (clk_guarded()) begin
                fail("curve beat accepted while clk domain in reset");
            end
            if (!curve_probe && curve_shown != curve_taken) begin
                if (curve_queue.size() > 0) begin
                    void'(curve_queue.pop_front());
                end
                curve_taken <= curve_taken + 1;
                curve_beats++;
                if (curve_measure) begin
                    measure_start = cycle;
                    measure_count++;
                end
                if (curve_quiet) begin
                    swap_wait <= 1;
                end
            end
        end
    end

    // a last beat that finds every slice idle waits only a few cycles
    always @(posedge clk) begin
        if (swap_wait > 0) begin
            if (clk_quiet() || curve_ready) begin
                swap_wait <= 0;
            end else if (swap_wait >= SWAP_WAIT_LIMIT) begin
                fail($sformatf("curve_ready low %0d cycles after a last beat with every slice idle", swap_wait));
                swap_wait <= 0;
            end else begin
                swap_wait <= swap_wait + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Book driver
    // ------------------------------------------------------------------------

    logic [127:0] book_queue[$];
    int           book_shown = 0;
    int           book_taken = 0;
    bit           book_probe = 1'b0;
    int           book_wait  = 0;

    always @(negedge clk) begin
        if (!rst_n) begin
            book_valid <= 1'b1;
            book_data  <= BOOK_PROBE;
            book_probe <= 1'b1;
            book_shown <= book_taken;
            book_wait  <= 0;
        end else if (book_shown == book_taken) begin
            book_valid <= 1'b0;
            book_probe <= 1'b0;
            if (book_queue.size() > 0) begin
                if (book_wait < int'(book_queue[0][119:96])) begin
                    book_wait <= book_wait + 1;
                end else begin
                    book_valid <= 1'b1;
                    book_data  <= book_queue[0][63:0];
                    book_shown <= book_shown + 1;
                    book_wait  <= 0;
                end
            end
        end
    end

    // A hold ends once the slice owes no more than its slack of quotes.
    bit book_hold       = 1'b0;
    int book_hold_slice = 0;
    int book_hold_slack = 0;

    // With no tick in flight every slice is idle, so the records of a
    // session wait a few cycles in all, counted until the queue drains.
    int book_stall = 0;

    always @(posedge clk) begin
        if (clk_quiet() || expected_total() != 0 || curve_queue.size() != 0 || curve_shown != curve_taken ||
            book_hold || (book_queue.size() == 0 && book_shown == book_taken)) begin
            book_stall <= 0;
        end else if (book_valid && !book_ready && !book_probe) begin
            book_stall <= book_stall + 1;
            if (book_stall == BOOK_STALL_LIMIT) begin
                fail($sformatf("book_ready low for %0d cycles of a session with every slice idle", BOOK_STALL_LIMIT + 1));
            end
        end
    end

    always @(posedge clk) begin
        if (book_hold && expected_quotes[book_hold_slice].size() <= book_hold_slack) begin
            book_hold <= 1'b0;
        end
        if (book_valid && book_ready) begin
            if (clk_guarded()) begin
                fail("book beat accepted while clk domain in reset");
            end
            if (book_hold && !book_probe) begin
                fail($sformatf("book record taken while slice %0d still owes %0d quotes",
                               book_hold_slice, expected_quotes[book_hold_slice].size()));
            end
            if (!book_probe && book_shown != book_taken) begin
                if (book_queue.size() > 0) begin
                    void'(book_queue.pop_front());
                end
                book_taken <= book_taken + 1;
                book_beats++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Quote ready
    // ------------------------------------------------------------------------

    int     ready_mode    = 0;
    int     ready_percent = 0;
    int     ready_period  = 1;
    longint ready_until   = 0;

    always @(negedge clk) begin
        if (ready_mode == READY_HIGH || (ready_until != 0 && cycle >= ready_until)) begin
            quote_ready <= 1'b1;
        end else if (ready_mode == READY_RANDOM) begin
            quote_ready <= (($urandom % 100) < ready_percent);
        end else if (ready_mode == READY_EVERY) begin
            quote_ready <= (cycle % ready_period == 0);
        end else begin
            quote_ready <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Quote checker
    // ------------------------------------------------------------------------

    logic [47:0] last_price [MAX_INSTRUMENTS];
    logic [47:0] snapshot   [MAX_INSTRUMENTS];
    bit          quote_pending = 1'b0;
    logic [79:0] quote_held    = '0;

    // share of the port per slice over a window of quotes
    int share_window    = 0;
    int share_tolerance = 0;
    int share_requested = 0;
    int share_served    = 0;
    int share_taken     = 0;
    int share_counts [MAX_SLICES];

    // share of the port among the slices with quotes waiting
    bit         waiting_open      = 1'b0;
    logic [7:0] waiting_mask      = '0;
    int         waiting_tolerance = 0;
    int         waiting_lead      = 0;
    int         waiting_floor     = 0;
    int         waiting_skipped   = 0;
    int         waiting_counts [MAX_SLICES];

    function automatic bit waiting_closes();
        for (int s = 0; s < MAX_SLICES; s++) begin
            if (waiting_mask[s] && expected_quotes[s].size() < waiting_floor) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic judge_waiting();
        string counts;
        int    lowest;
        int    highest;
        int    total;
        counts  = "";
        lowest  = WAIT_LIMIT;
        highest = 0;
        total   = 0;
        for (int s = 0; s < MAX_SLICES; s++) begin
            if (waiting_mask[s]) begin
                counts  = {counts, $sformatf(" slice %0d %0d", s, waiting_counts[s])};
                lowest  = (waiting_counts[s] < lowest) ? waiting_counts[s] : lowest;
                highest = (waiting_counts[s] > highest) ? waiting_counts[s] : highest;
                total  += waiting_counts[s];
            end
        end
        $display("BENCH SHARE cycle %0d step %0d: quotes while waiting,%s, tolerance %0d",
                 cycle, step, counts, waiting_tolerance);
        if (total == 0) begin
            fail($sformatf("share window of slices %b closed before it counted a quote", waiting_mask));
        end else if (highest - lowest > waiting_tolerance) begin
            fail($sformatf("unequal share of the quote port among waiting slices,%s, apart by %0d against %0d",
                           counts, highest - lowest, waiting_tolerance));
        end
        waiting_open = 1'b0;
    endtask

    function automatic int expected_total();
        int total;
        total = 0;
        for (int s = 0; s < MAX_SLICES; s++) begin
            total += expected_quotes[s].size();
        end
        return total;
    endfunction

    always @(posedge clk) begin
        logic [79:0] expected;
        int          owner;
        int          waited;

        // valid held and data stable until ready
        if (started && !clk_quiet() && quote_pending) begin
            if (!quote_valid) begin
                fail($sformatf("quote_valid dropped before ready, data %h", quote_held));
            end else if (quote_data !== quote_held) begin
                fail($sformatf("quote_data changed while not ready, %h then %h", quote_held, quote_data));
            end
        end
        quote_pending <= quote_valid && !quote_ready;
        quote_held    <= quote_data;

        // no quote is offered while none is owed, whatever quote_ready does
        if (started && clk_was_reset && !clk_quiet() && quote_valid && expected_total() == 0) begin
            fail($sformatf("quote_valid with no quote owed, instrument %0d", quote_data[15:0]));
        end

        // nothing is judged before the first reset has acted
        if (quote_valid && quote_ready && clk_was_reset) begin
            if (clk_guarded()) begin
                fail("quote beat accepted while clk domain in reset");
            end
            owner = int'(quote_data[15:8]);
            quotes_seen++;
            if (owner >= slices) begin
                fail($sformatf("quote for instrument %0d beyond the slices", quote_data[15:0]));
            end else if (expected_quotes[owner].size() == 0) begin
                fail($sformatf("extra quote: instrument %0d price %h tick %h",
                               quote_data[15:0], quote_data[63:16], quote_data[79:64]));
            end else begin
                expected = expected_quotes[owner].pop_front();
                if (expected !== quote_data) begin
                    fail($sformatf("quote mismatch: expected instrument %0d price %h tick %h, seen instrument %0d price %h tick %h",
                                   expected[15:0], expected[63:16], expected[79:64],
                                   quote_data[15:0], quote_data[63:16], quote_data[79:64]));
                end
            end
            last_price[quote_data[10:0]] = quote_data[63:16];
            if (share_requested != share_served && owner < MAX_SLICES) begin
                share_counts[owner]++;
                share_taken++;
                if (share_taken == share_window) begin
                    for (int s = 0; s < slices; s++) begin
                        if (share_counts[s] < share_window / slices - share_tolerance ||
                            share_counts[s] > share_window / slices + share_tolerance) begin
                            fail($sformatf("slice %0d took %0d of %0d quotes", s, share_counts[s], share_window));
                        end
                        share_counts[s] = 0;
                    end
                    share_taken  = 0;
                    share_served = share_requested;
                end
            end

            // A quote counts while every waiting slice still owes the floor
            // once it is taken, after the lead that flushes the merge.
            if (waiting_open) begin
                if (waiting_closes()) begin
                    judge_waiting();
                end else if (waiting_skipped < waiting_lead) begin
                    waiting_skipped++;
                end else if (owner < MAX_SLICES) begin
                    waiting_counts[owner]++;
                end
            end
            if (measure_count != measured_count) begin
                waited         = int'(cycle - measure_start);
                measured_count = measure_count;
                $display("FIGURE reval_cycles %0d", waited);
                if (waited > REVAL_LIMIT) begin
                    fail($sformatf("reval_cycles %0d above %0d", waited, REVAL_LIMIT));
                end
            end
        end

        // quotes in flight are lost once the reset reaches the quote path
        if (clk_low_edges == CLK_GUARD_START - 1) begin
            for (int s = 0; s < MAX_SLICES; s++) begin
                expected_quotes[s].delete();
            end
            measured_count = measure_count;
        end
    end

    // control outputs known once a reset has acted
    always @(posedge clk) begin
        if (started && !clk_quiet()) begin
            if ($isunknown({curve_ready, quote_valid, book_ready})) begin
                fail("unknown clk control output");
            end
            if (quote_valid && $isunknown(quote_data)) begin
                fail("unknown quote_data while valid");
            end
        end
    end

    // ------------------------------------------------------------------------
    // APB driver
    // ------------------------------------------------------------------------

    logic [127:0] apb_queue[$];
    logic [127:0] apb_current;
    int           apb_started      = 0;
    int           apb_finished     = 0;
    bit           apb_probe        = 1'b0;
    logic [31:0]  apb_last_rdata   = '0;
    bit           apb_last_error   = 1'b0;
    int           apb_access_edges = 0;

    // registers that only the clk domain can answer
    function automatic bit clk_access(input logic write, input logic [11:0] address);
        if (write) begin
            return address == 12'h004 || address == 12'h00C || address == 12'h010 || address == 12'h01C;
        end
        return address == 12'h008 || address == 12'h014 || address == 12'h018;
    endfunction

    function automatic bit apb_busy();
        return (apb_queue.size() > 0) || (apb_started != apb_finished);
    endfunction

    // During presetn the driver offers a probe read of ID, which must not
    // complete, and the access in flight is abandoned.
    always @(negedge pclk) begin
        if (!presetn) begin
            apb_psel     <= 1'b1;
            apb_penable  <= apb_psel;
            apb_pwrite   <= 1'b0;
            apb_paddr    <= 12'h000;
            apb_probe    <= 1'b1;
            apb_started  <= apb_finished;
        end else if (apb_started != apb_finished) begin
            apb_penable <= 1'b1;
        end else begin
            apb_probe   <= 1'b0;
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            if (apb_queue.size() > 0) begin
                apb_current = apb_queue.pop_front();
                apb_psel    <= 1'b1;
                apb_pwrite  <= (apb_current[127:120] == OP_APB_WRITE);
                apb_paddr   <= apb_current[107:96];
                apb_pwdata  <= apb_current[95:64];
                apb_started <= apb_started + 1;
            end
        end
    end

    always @(posedge pclk) begin
        logic [31:0] mask;
        bit          any;
        if (apb_psel && !apb_penable) begin
            apb_access_edges = 0;
        end else if (apb_psel && apb_penable) begin
            apb_access_edges++;
        end
        if (apb_psel && apb_penable && apb_pready) begin
            if (pclk_guarded()) begin
                fail("APB access completed while pclk domain in reset");
            end
            if (!apb_probe && apb_started != apb_finished) begin
                apb_accesses++;
                apb_last_rdata = apb_prdata;
                apb_last_error = apb_pslverr;
                any  = apb_current[113];
                mask = apb_current[95:64];
                if ($isunknown(apb_pslverr)) begin
                    fail("unknown apb_pslverr");
                end
                if (apb_access_edges < 2) begin
                    fail($sformatf("APB access to %h answered without a wait state", apb_paddr));
                end
                if (clk_access(apb_pwrite, apb_paddr) && clk_high_edges > 200 &&
                    apb_access_edges < CLK_ACCESS_EDGES) begin
                    fail($sformatf("APB access to %h answered after %0d edges, before the clk domain can acknowledge",
                                   apb_paddr, apb_access_edges));
                end
                if (apb_pslverr && !apb_pwrite && apb_prdata !== 32'h0) begin
                    fail($sformatf("APB read of %h answered with an error and data %h", apb_paddr, apb_prdata));
                end
                case (apb_current[127:120])
                    OP_APB_WRITE: begin
                        if (!any && apb_pslverr !== apb_current[0]) begin
                            fail($sformatf("APB write %h data %h: pslverr %b, expected %b",
                                           apb_paddr, apb_pwdata, apb_pslverr, apb_current[0]));
                        end
                    end
                    OP_APB_READ: begin
                        if (!any && apb_pslverr !== apb_current[32]) begin
                            fail($sformatf("APB read %h: pslverr %b, expected %b",
                                           apb_paddr, apb_pslverr, apb_current[32]));
                        end else if (!any && !apb_pslverr && ((apb_prdata & mask) !== (apb_current[31:0] & mask))) begin
                            fail($sformatf("APB read %h: data %h, expected %h under mask %h",
                                           apb_paddr, apb_prdata, apb_current[31:0], mask));
                        end
                    end
                    default: begin
                    end
                endcase
                apb_finished <= apb_finished + 1;
            end
        end
    end

    always @(posedge pclk) begin
        if (started && presetn && pclk_high_edges > GUARD_END + 2) begin
            if ($isunknown({apb_pready, apb_pslverr})) begin
                fail("unknown pclk control output");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Interpreter
    // ------------------------------------------------------------------------

    localparam int UNTIL_CURVE  = 0;
    localparam int UNTIL_BOOK   = 1;
    localparam int UNTIL_QUOTES = 2;
    localparam int UNTIL_APB    = 3;
    localparam int UNTIL_RESET  = 4;

    bit clk_reset_active = 1'b0;
    bit apb_reset_active = 1'b0;

    task automatic wait_until_clk(input string what, input int which);
        int waited;
        waited = 0;
        forever begin
            case (which)
                UNTIL_CURVE:  if (curve_queue.size() == 0 && curve_shown == curve_taken) return;
                UNTIL_BOOK:   if (book_queue.size() == 0 && book_shown == book_taken) return;
                UNTIL_QUOTES: if (expected_total() == 0) return;
                UNTIL_APB:    if (!apb_busy()) return;
                default: if (!clk_reset_active && !apb_reset_active) return;
            endcase
            @(negedge clk);
            waited++;
            if (waited > WAIT_LIMIT) begin
                fail($sformatf("time-out waiting for %s", what));
                finish_run();
            end
        end
    endtask

    task automatic apb_transfer(input logic [127:0] word);
        apb_queue.push_back(word);

        // nonblocking flag
        if (!word[112]) begin
            wait_until_clk("APB access", UNTIL_APB);
        end
    endtask

    task automatic apb_poll(input logic [127:0] word);
        logic [127:0] read;
        int           tries;
        read = word;
        read[127:120] = OP_APB_POLL;
        for (tries = 0; tries < 2000; tries++) begin
            apb_transfer(read);
            if (apb_last_error) begin
                fail($sformatf("APB poll of %h answered with pslverr", word[107:96]));
                return;
            end
            if ((apb_last_rdata & word[95:64]) == (word[31:0] & word[95:64])) begin
                return;
            end
        end
        fail($sformatf("APB poll of %h: %h never matched %h under mask %h",
                       word[107:96], apb_last_rdata, word[31:0], word[95:64]));
    endtask

    task automatic release_clock(input real at_ns);
        while ($realtime < at_ns) begin
            @(posedge clk);
        end
        rst_n            <= 1'b1;
        clk_reset_active  = 1'b0;
    endtask

    task automatic release_apb(input real at_ns);
        while ($realtime < at_ns) begin
            @(posedge pclk);
        end
        presetn          <= 1'b1;
        apb_reset_active  = 1'b0;
    endtask

    // The reset is released on a clock edge, and the program goes on in the
    // same cycle, so the next access is offered in the first cycle after it.
    task automatic apply_reset(input logic [127:0] word);
        bit  clock_domain;
        bit  apb_domain;
        bit  ahead;
        real clock_release;
        real apb_release;
        clock_domain = word[96];
        apb_domain   = word[97];
        ahead        = word[98];
        #(word[31:0] / 1000.0);
        resets_applied++;
        clock_release = $realtime + word[79:64];
        apb_release   = $realtime + word[95:80];
        if (clock_domain) begin
            rst_n            = 1'b0;
            clk_reset_active = 1'b1;
            curve_queue.delete();
            book_queue.delete();
        end
        if (apb_domain) begin
            presetn          = 1'b0;
            apb_reset_active = 1'b1;
            apb_queue.delete();
        end
        if (ahead) begin
            fork
                if (clock_domain) release_clock(clock_release);
                if (apb_domain) release_apb(apb_release);
            join_none
        end else begin
            fork
                if (clock_domain) release_clock(clock_release);
                if (apb_domain) release_apb(apb_release);
            join
        end
    endtask

    task automatic check_drift(input logic [127:0] word);
        int          instrument;
        logic [47:0] difference;
        longint      drift;
        instrument = int'(word[79:64]);
        difference = last_price[instrument] - snapshot[instrument];
        drift      = longint'(signed'(difference));
        if (drift < 0) begin
            drift = -drift;
        end
        if (drift * 4096 > longint'(word[63:0])) begin
            fail($sformatf("instrument %0d drifted %0d LSB from the full revaluation, bound %0d/4096",
                           instrument, drift, word[63:0]));
        end
    endtask

    // Price against an exact value, both in 2^-24 amount units
    task automatic check_price(input logic [127:0] word);
        int     instrument;
        longint seen;
        longint error;
        instrument = int'(word[119:96]);
        seen       = longint'(signed'(last_price[instrument])) * 4096;
        error      = seen - longint'(word[63:0]);
        if (error < 0) begin
            error = -error;
        end
        if (error > longint'(word[95:64])) begin
            fail($sformatf("instrument %0d price %0d/4096 LSB, exact %0d/4096, off by %0d/4096, bound %0d/4096",
                           instrument, seen, longint'(word[63:0]), error, word[95:64]));
        end
    endtask

    task automatic run_program();
        logic [127:0] word;
        int           counter;
        counter = 0;
        forever begin
            word = program_words[counter];
            counter++;
            case (word[127:120])
                OP_HEADER: begin
                    slices          = int'(word[119:96]);
                    watchdog_cycles = cycle + longint'(word[63:0]);
                    if (slices < 1 || slices > MAX_SLICES) begin
                        fail($sformatf("case file gives %0d slices", slices));
                        finish_run();
                    end
                end
                OP_CURVE: begin
                    curve_queue.push_back(word);
                end
                OP_BOOK: begin
                    book_queue.push_back(word);
                end
                OP_APB_WRITE, OP_APB_READ: begin
                    apb_transfer(word);
                end
                OP_APB_POLL: begin
                    apb_poll(word);
                end
                OP_EXPECT: begin
                    if (word[79:72] >= MAX_SLICES) begin
                        fail($sformatf("case file expects a quote of instrument %0d", word[79:64]));
                    end else begin
                        expected_quotes[word[74:72]].push_back({word[63:0], word[79:64]});
                        quotes_expected++;
                    end
                end
                OP_WAIT_CURVE: begin
                    wait_until_clk("curve beats", UNTIL_CURVE);
                end
                OP_WAIT_BOOK: begin
                    wait_until_clk("book beats", UNTIL_BOOK);
                end
                OP_WAIT_QUOTES: begin
                    wait_until_clk("expected quotes", UNTIL_QUOTES);
                end
                OP_WAIT_APB: begin
                    wait_until_clk("APB accesses", UNTIL_APB);
                end
                OP_WAIT_RESET: begin
                    wait_until_clk("reset release", UNTIL_RESET);
                end
                OP_IDLE: begin
                    repeat (int'(word[119:96])) @(negedge clk);
                end
                OP_QUOTE_READY: begin
                    ready_mode    = int'(word[119:96]);
                    ready_percent = int'(word[95:64]);
                    ready_period  = (word[95:64] == 0) ? 1 : int'(word[95:64]);
                    ready_until   = (word[63:0] == 0) ? 0 : cycle + longint'(word[63:0]);
                end
                OP_RESET: begin
                    apply_reset(word);
                end
                OP_FIGURE: begin
                    if (word[96]) begin
                        $display("FIGURE traffic_end_ns %0d", longint'($realtime));
                    end else begin
                        $display("FIGURE traffic_start_ns %0d", longint'($realtime));
                    end
                end
                OP_SNAPSHOT: begin
                    for (int i = 0; i < MAX_INSTRUMENTS; i++) begin
                        snapshot[i] = last_price[i];
                    end
                end
                OP_DRIFT: begin
                    check_drift(word);
                end
                OP_PRICE: begin
                    check_price(word);
                end
                OP_BOOK_HOLD: begin
                    book_hold_slice = int'(word[119:96]);
                    book_hold_slack = int'(word[95:64]);
                    book_hold       = 1'b1;
                end
                OP_SHARE: begin
                    share_window    = int'(word[119:96]);
                    share_tolerance = int'(word[95:64]);
                    share_requested++;
                end
                OP_SHARE_WAIT: begin
                    if (waiting_open) begin
                        fail($sformatf("share window of slices %b opened while one is open", word[103:96]));
                    end
                    waiting_mask      = word[103:96];
                    waiting_tolerance = int'(word[95:64]);
                    waiting_lead      = int'(word[15:0]);
                    waiting_floor     = int'(word[31:16]);
                    waiting_skipped   = 0;
                    waiting_open      = 1'b1;
                    for (int s = 0; s < MAX_SLICES; s++) begin
                        waiting_counts[s] = 0;
                    end
                end
                OP_STEP: begin
                    step = int'(word[119:96]);
                end
                OP_END: begin
                    if (waiting_open) begin
                        fail($sformatf("share window of slices %b never closed", waiting_mask));
                    end
                    finished = 1'b1;
                    return;
                end
                default: begin
                    fail($sformatf("unknown operation %h at word %0d", word[127:120], counter - 1));
                    return;
                end
            endcase
            if (counter >= PROGRAM_WORDS) begin
                fail("program runs past its end");
                return;
            end
        end
    endtask

    task automatic read_case(input string name, output bit found);
        for (int i = 0; i < PROGRAM_WORDS; i++) begin
            program_words[i] = {OP_END, 120'h0};
        end
        $readmemh({"tests/cases/", name, ".hex"}, program_words);
        found = (program_words[0][127:120] == OP_HEADER);
        if (found) begin
            $display("BENCH CASE %s", name);
        end
    endtask

    // A run may go on with a second case, which resets both domains at its
    // power-up, so that two short cases share one run.
    initial begin
        string next_name;
        bit    found;
        rst_n            = 1'b0;
        presetn          = 1'b0;
        curve_valid      = 1'b0;
        curve_data       = '0;
        book_valid       = 1'b0;
        book_data        = '0;
        apb_psel         = 1'b0;
        apb_penable      = 1'b0;
        apb_pwrite       = 1'b0;
        apb_paddr        = '0;
        apb_pwdata       = '0;
        for (int i = 0; i < MAX_INSTRUMENTS; i++) begin
            last_price[i] = '0;
            snapshot[i]   = '0;
        end
        for (int s = 0; s < MAX_SLICES; s++) begin
            share_counts[s] = 0;
        end

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        read_case(test_name, found);
        if (!found) begin
            $display("BENCH ERROR: no case file tests/cases/%s.hex", test_name);
            $display("BENCH FAIL");
            $finish;
        end

        @(negedge clk);
        started = 1'b1;
        run_program();

        if (finished && $value$plusargs("then=%s", next_name)) begin
            test_name = {test_name, ",", next_name};
            finished  = 1'b0;
            read_case(next_name, found);
            if (found) begin
                run_program();
            end else begin
                fail($sformatf("no case file tests/cases/%s.hex", next_name));
            end
        end
        finish_run();
    end

endmodule
