// ============================================================================
// ruidoso_tb.sv : self-checking top-level testbench of ruidoso
// ============================================================================
`timescale 1ns/1ps

`include "axi_master.svh"

module ruidoso_tb;

    // ------------------------------------------------------------------------
    // Bench actions, as written by scripts/make_cases.py
    // ------------------------------------------------------------------------
    localparam int DRAIN          = 8'h01;
    localparam int ENABLE_OFF     = 8'h02;
    localparam int ENABLE_ON      = 8'h03;
    localparam int PIX_FAST       = 8'h04;
    localparam int PIX_NORMAL     = 8'h05;
    localparam int CHECK          = 8'h06;
    localparam int RECONFIGURE    = 8'h07;
    localparam int ARM_RESET      = 8'h10;
    localparam int RESET_NOW      = 8'h11;
    localparam int HIST_RESET     = 8'h12;
    localparam int TABLE_CHECK    = 8'h13;
    localparam int AXI_TRAFFIC    = 8'h14;
    localparam int REGISTER_CHECK = 8'h15;
    localparam int HIST_SAMPLE    = 8'h16;
    localparam int TABLE_RESET    = 8'h17;
    localparam int TABLE_WORD     = 8'h18;

    localparam int RESET_PIX  = 1;
    localparam int RESET_CORE = 2;
    localparam int RESET_AXI  = 4;

    // ------------------------------------------------------------------------
    // Reset lengths and answer bounds
    // ------------------------------------------------------------------------
    // Minimum lengths: rst_pix_n 4 clk_pix cycles, rst_core_n 4 clk_pix and
    // 8 clk_core cycles, rst_axi_n 8 clk_axi cycles.
    real rst_pix_ns;
    real rst_core_ns;
    real rst_axi_ns;

    // clk_axi cycles from ARVALID or AWVALID to RVALID or BVALID
    localparam int BOUND_REG  = 12;
    localparam int BOUND_HIST = 24;
    localparam int BOUND_CAL  = 500;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [15:0] A_ID          = 16'h0000;
    localparam logic [15:0] A_CTRL        = 16'h0004;
    localparam logic [15:0] A_STATUS      = 16'h0008;
    localparam logic [15:0] A_IRQ_ENABLE  = 16'h000C;
    localparam logic [15:0] A_DROP_COUNT  = 16'h0010;
    localparam logic [15:0] A_FRAME_COUNT = 16'h0014;
    localparam logic [15:0] A_PARAMS      = 16'h0018;
    localparam logic [15:0] A_CAL_HOLD    = 16'h0020;
    localparam logic [15:0] A_HIST_PTR    = 16'h0040;
    localparam logic [15:0] A_SCALE       = 16'h0100;
    localparam logic [15:0] A_THRESH      = 16'h0104;
    localparam logic [15:0] A_DIR         = 16'h0108;
    localparam logic [15:0] A_WINDOW      = 16'h0120;
    localparam logic [15:0] A_ENTRY       = 16'h0400;
    localparam logic [15:0] A_CAL         = 16'h4000;
    localparam logic [15:0] A_HIST_U      = 16'h8000;
    localparam logic [15:0] A_HIST_P      = 16'hA000;

    localparam logic [31:0] ID_VALUE = 32'h5255_0001;
    localparam logic [1:0]  OKAY     = 2'b00;
    localparam logic [1:0]  SLVERR   = 2'b10;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic        clk_pix;
    logic        rst_pix_n;
    logic        pix_valid;
    logic [15:0] pix_data;
    logic [1:0]  pix_chan;
    logic        pix_sol;
    logic        pix_eol;
    logic        rec_valid;
    logic [63:0] rec_data;
    logic        clk_axi;
    logic        rst_axi_n;
    logic [15:0] s_axi_awaddr;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [15:0] s_axi_araddr;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic        irq;
    logic        clk_core;
    logic        rst_core_n;
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    ruidoso dut (.*);

    axi_master u_axi (
        .clk_axi   (clk_axi),
        .rst_axi_n (rst_axi_n),
        .awaddr    (s_axi_awaddr),
        .awvalid   (s_axi_awvalid),
        .awready   (s_axi_awready),
        .wdata     (s_axi_wdata),
        .wstrb     (s_axi_wstrb),
        .wvalid    (s_axi_wvalid),
        .wready    (s_axi_wready),
        .bresp     (s_axi_bresp),
        .bvalid    (s_axi_bvalid),
        .bready    (s_axi_bready),
        .araddr    (s_axi_araddr),
        .arvalid   (s_axi_arvalid),
        .arready   (s_axi_arready),
        .rdata     (s_axi_rdata),
        .rresp     (s_axi_rresp),
        .rvalid    (s_axi_rvalid),
        .rready    (s_axi_rready)
    );

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    localparam int MAX_STREAM  = 262144;
    localparam int MAX_RECORDS = 8192;
    localparam int MAX_HIST    = 2048;
    localparam int MAX_SAMPLES = 4096;
    localparam int MAX_CHECKS  = 128;
    localparam int CHECK_WORDS = 48;

    logic [31:0] meta    [0:15];
    logic [31:0] stream  [0:MAX_STREAM-1];
    logic [47:0] config_writes [0:255];
    logic [63:0] table_words   [0:4095];
    logic [63:0] records [0:MAX_RECORDS-1];
    logic [32:0] truth   [0:MAX_RECORDS-1];
    logic [43:0] history [0:MAX_HIST-1];
    logic [43:0] samples [0:MAX_SAMPLES-1];
    logic [31:0] checks  [0:MAX_CHECKS*CHECK_WORDS-1];

    string test;
    string dir;
    bit    verbose;
    int    entries;
    int    stream_count;
    int    config_count;
    int    table_mask;
    int    record_count;
    int    check_count;
    int    watchdog_us;
    int    flags;
    int    history_count;
    int    line_count;
    int    sample_count;
    int    sample_next = 0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // clk_axi is toggled in the same step as the rising clk_core, so both
    // domains sample the old values at a shared edge as on the chip.
    real         period_ns;
    real         core_half;
    real         pix_half;
    bit          clocks_on = 0;
    longint      core_cycle = 0;

    initial begin
        clk_core = 1'b0;
        clk_axi  = 1'b0;
        wait (clocks_on);
        forever begin
            #(core_half);
            core_cycle++;
            clk_core = 1'b1;
            clk_axi  = ~clk_axi;
            #(core_half);
            clk_core = 1'b0;
        end
    end

    initial begin
        clk_pix = 1'b0;
        wait (clocks_on);
        #3.3;
        forever begin
            #(pix_half);
            clk_pix = ~clk_pix;
        end
    end

    // ------------------------------------------------------------------------
    // Errors and watchdog
    // ------------------------------------------------------------------------
    int errors = 0;

    // The time step still completes after $finish, so later errors stay quiet.
    task automatic fail(input string message);
        if (errors >= 10) return;
        errors++;
        $display("%0.1f ns: error: %s", $realtime, message);
        if (errors >= 10) begin
            $display("BENCH FAIL %0d errors", errors);
            $finish;
        end
    endtask

    initial begin
        wait (clocks_on);
        #(watchdog_us * 1000.0);
        $display("%0.1f ns: error: watchdog after %0d us", $realtime, watchdog_us);
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Reset checks
    // ------------------------------------------------------------------------
    // Outputs are judged only once the first reset has acted.
    bit reset_seen = 0;

    always @(posedge clk_core) begin
        if (reset_seen && !rst_core_n && rec_valid) fail("rec_valid high while rst_core_n is low");
    end

    always @(posedge clk_axi) begin
        if (reset_seen && !rst_axi_n) begin
            if (s_axi_awready || s_axi_wready || s_axi_arready)
                fail("AXI ready high while rst_axi_n is low");
            if (s_axi_bvalid || s_axi_rvalid)
                fail("AXI response valid while rst_axi_n is low");
        end
    end

    // ------------------------------------------------------------------------
    // Pixel port monitor
    // ------------------------------------------------------------------------
    // A committed line's last pixel is flagged in the stream, so its time of
    // arrival can be set against the line's first record.
    logic   pix_commit;
    longint eol_cycle [0:MAX_RECORDS-1];
    realtime eol_time [0:MAX_RECORDS-1];
    int     commits = 0;

    always @(posedge clk_pix) begin
        if (pix_valid) begin
            if (pix_commit) begin
                if (verbose) $display("%0.1f ns: line %0d, last pixel of channel %0d", $realtime, commits, pix_chan);
                eol_cycle[commits] = core_cycle;
                eol_time[commits]  = $realtime;
                commits++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Record checker
    // ------------------------------------------------------------------------
    int      received = 0;
    longint  last_record_cycle = 0;
    longint  first_record [0:MAX_RECORDS-1];
    realtime first_record_time = 0;
    int      latency_min = 0;
    int      latency_max = 0;
    int      latency_lines = 0;

    always @(posedge clk_core) begin
        if (reset_seen && rst_core_n && rec_valid) begin
            check_record(rec_data);
        end
    end

    task automatic check_record(input logic [63:0] value);
        int     refl;
        int     line;
        longint latency;
        logic signed [31:0] error;

        refl = value[5:3];
        line = received / entries;
        if (verbose) $display("%0.1f ns: record %0d %016h", $realtime, received, value);
        if (received >= record_count) begin
            fail($sformatf("unexpected record %016h after %0d", value, record_count));
            return;
        end
        if (value !== records[received]) begin
            fail($sformatf("record %0d (line %0d reflector %0d): got %016h, model %016h",
                           received, line, received % entries, value, records[received]));
        end

        // truth, where the scene asks for it
        if (truth[received][32]) begin
            error = value[63:32] - truth[received][31:0];
            if (value[2]) fail($sformatf("record %0d: correction applied on a noise-free drift", received));
            if (error > 32'sd16384 || error < -32'sd16384)
                fail($sformatf("record %0d: P %08h is %0.3f fringe from the truth %08h", received,
                               value[63:32], real'(error) / 65536.0, truth[received][31:0]));
        end

        // a line's records on consecutive cycles, reflector 0 first
        if (received % entries == 0) begin
            first_record[line] = core_cycle;
            if (line == 0) first_record_time = $realtime;
            if (line < commits) begin
                latency = core_cycle - eol_cycle[line];
                if (latency_lines == 0 || latency < latency_min) latency_min = latency;
                if (latency_lines == 0 || latency > latency_max) latency_max = latency;
                latency_lines++;
            end
        end else if (core_cycle != last_record_cycle + 1) begin
            fail($sformatf("record %0d: reflector %0d not on the cycle after the previous record",
                           received, refl));
        end
        last_record_cycle = core_cycle;
        received++;
    endtask

    // ------------------------------------------------------------------------
    // Register access with answer bounds
    // ------------------------------------------------------------------------
    int irq_enable = 0;

    function automatic int bound_of(input logic [15:0] addr);
        if (addr >= A_HIST_U) return BOUND_HIST;
        if (addr >= A_CAL) return BOUND_CAL;
        return BOUND_REG;
    endfunction

    // longest answer seen for registers, tables and history
    int longest [3] = '{0, 0, 0};

    task automatic note_answer(input logic [15:0] addr, input int cycles);
        int kind;
        kind = (addr >= A_HIST_U) ? 2 : (addr >= A_CAL) ? 1 : 0;
        if (cycles > longest[kind]) longest[kind] = cycles;
        if (cycles > bound_of(addr))
            fail($sformatf("access to %04h answered after %0d clk_axi cycles, bound %0d", addr, cycles, bound_of(addr)));
    endtask

    task automatic read_raw(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                            input bit first_cycle = 0);
        int cycles;
        bit done;
        u_axi.read(addr, data, resp, cycles, done, first_cycle);
        if (!done) fail($sformatf("read %04h not answered", addr));
        else note_answer(addr, cycles);
    endtask

    task automatic write_raw(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp,
                             input bit first_cycle = 0);
        int cycles;
        bit done;
        u_axi.write(addr, data, resp, cycles, done, first_cycle);
        if (!done) fail($sformatf("write %04h not answered", addr));
        else note_answer(addr, cycles);
    endtask

    task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
        logic [1:0] resp;
        read_raw(addr, data, resp);
        if (resp !== OKAY) fail($sformatf("read %04h answered %0d", addr, resp));
    endtask

    task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
        logic [1:0] resp;
        write_raw(addr, data, resp);
        if (resp !== OKAY) fail($sformatf("write %04h answered %0d", addr, resp));
        if (addr == A_IRQ_ENABLE) irq_enable = data[3:0];
    endtask

    task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask,
                               input string what);
        logic [31:0] data;
        reg_read(addr, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s (%04h): got %08h, expected %08h", what, addr, data & mask, value & mask));
    endtask

    // ------------------------------------------------------------------------
    // Configuration and tables
    // ------------------------------------------------------------------------
    task automatic configure();
        for (int i = 0; i < config_count; i++) begin
            reg_write(config_writes[i][47:32], config_writes[i][31:0]);
        end
        for (int i = 0; i < config_count; i++) begin
            expect_read(config_writes[i][47:32], config_writes[i][31:0], '1, "configuration read back");
        end
    endtask

    // Answers to accesses that must change nothing
    task automatic register_rules();
        logic [31:0] data;
        logic [1:0]  resp;
        int          cycles;
        bit          done;
        u_axi.write(A_CTRL, 0, resp, cycles, done, 0, 4'b0011);
        if (!done || resp !== SLVERR) fail("CTRL write with WSTRB 0011 not answered SLVERR");
        expect_read(A_CTRL, 1, '1, "CTRL after a partial write");
        read_raw(16'h0030, data, resp);
        if (resp !== SLVERR) fail("read of unmapped 0030 not answered SLVERR");
        write_raw(16'h0030, 32'h1, resp);
        if (resp !== SLVERR) fail("write of unmapped 0030 not answered SLVERR");
        write_raw(A_ID, 32'h0, resp);
        if (resp !== SLVERR) fail("write of ID not answered SLVERR");
        write_raw(A_PARAMS, 32'h0, resp);
        if (resp !== SLVERR) fail("write of PARAMS not answered SLVERR");
        write_raw(A_HIST_U, 32'h0, resp);
        if (resp !== SLVERR) fail("write of HIST_U not answered SLVERR");
        expect_read(A_ID, ID_VALUE, '1, "ID after refused writes");
        reg_write(A_CAL_HOLD, 32'h1234_5678);
        expect_read(A_CAL_HOLD, 32'h1234_5678, '1, "CAL_HOLD");
    endtask

    // Each register is written alone and every register is read back after
    // each write, so that a write which disturbs another register is seen.
    // The last pass writes the rst_axi_n values back.
    task automatic register_check();
        logic [15:0] addr [$];
        logic [31:0] mask [$];
        logic [31:0] value [$];
        logic [31:0] data;
        logic [1:0]  resp;

        // registers and their bits
        addr.push_back(A_IRQ_ENABLE);
        mask.push_back(32'h0000_000F);
        addr.push_back(A_CAL_HOLD);
        mask.push_back(32'hFFFF_FFFF);
        for (int c = 0; c < 4; c++) begin
            addr.push_back(A_SCALE + 16'h40 * c);
            mask.push_back(32'h0000_FFFF);
            addr.push_back(A_THRESH + 16'h40 * c);
            mask.push_back(32'h0000_FFFF);
            addr.push_back(A_DIR + 16'h40 * c);
            mask.push_back(32'h0000_0001);
            for (int r = 0; r < entries; r++) begin
                addr.push_back(A_WINDOW + 16'h40 * c + 4 * r);
                mask.push_back(32'h01FF_01FF);
            end
        end

        // rst_axi_n values
        for (int i = 0; i < addr.size(); i++) begin
            value.push_back(32'h0);
            expect_read(addr[i], 32'h0, '1, "register after rst_axi_n");
        end

        // a pattern, its complement, then the reset values
        for (int pass = 0; pass < 3; pass++) begin
            for (int i = 0; i < addr.size(); i++) begin
                data = 32'h9E37_79B9 * (i + 1);
                if (pass == 1) data = ~data;
                if (pass == 2) data = 32'h0;
                reg_write(addr[i], data);
                value[i] = data & mask[i];
                for (int j = 0; j < addr.size(); j++) begin
                    expect_read(addr[j], value[j], '1, $sformatf("register after writing %04h", addr[i]));
                end
            end

            // windows beyond R are unmapped
            if (pass == 0) begin
                for (int c = 0; c < 4; c++) begin
                    for (int r = entries; r < 8; r++) begin
                        write_raw(A_WINDOW + 16'h40 * c + 4 * r, 32'hFFFF_FFFF, resp);
                        if (resp !== SLVERR)
                            fail($sformatf("write of window %0d of channel %0d not answered SLVERR", r, c));
                        read_raw(A_WINDOW + 16'h40 * c + 4 * r, data, resp);
                        if (resp !== SLVERR || data !== 32'h0)
                            fail($sformatf("read of window %0d of channel %0d: %08h answered %0d", r, c, data, resp));
                    end
                end
                for (int i = 0; i < addr.size(); i++) begin
                    expect_read(addr[i], value[i], '1, "register after unmapped window writes");
                end
            end
        end
    endtask

    // Set 0 holds each channel's own table, set 1 a spare one.
    task automatic load_table(input int c, input int set = 0);
        int base;
        base = 2048 * set + 512 * c;
        for (int w = 0; w < 512; w++) begin
            reg_write(A_CAL + 16'h1000 * c + 8 * w, table_words[base + w][31:0]);
            reg_write(A_CAL + 16'h1000 * c + 8 * w + 4, table_words[base + w][63:32]);
        end
    endtask

    task automatic verify_table(input int c, input int set = 0);
        logic [31:0] data;
        int          bad = 0;
        int          base;
        base = 2048 * set + 512 * c;
        for (int w = 0; w < 512; w++) begin
            for (int half = 0; half < 2; half++) begin
                reg_read(A_CAL + 16'h1000 * c + 8 * w + 4 * half, data);
                if (data !== table_words[base + w][32 * half +: 32]) begin
                    if (bad < 4) fail($sformatf("table %0d word %0d half %0d: got %08h, expected %08h",
                                                c, w, half, data, table_words[base + w][32 * half +: 32]));
                    bad++;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // History and checkpoints
    // ------------------------------------------------------------------------
    // word {select[41], address[40:32], value[31:0]}
    task automatic check_history_word(input logic [43:0] word, input string what);
        logic [31:0] data;
        logic [15:0] addr;
        addr = (word[41] ? A_HIST_P : A_HIST_U) + 4 * word[40:32];
        reg_read(addr, data);
        if (data !== word[31:0])
            fail($sformatf("%s %s word %0d: got %08h, model %08h", what, word[41] ? "P" : "U", word[40:32],
                           data, word[31:0]));
    endtask

    task automatic compare_history();
        for (int i = 0; i < history_count; i++) check_history_word(history[i], "history");
    endtask

    // the next count words of the sample list, taken by the model between lines
    task automatic sample_history(input int count);
        if (sample_next + count > sample_count) begin
            fail($sformatf("history sample of %0d words beyond the %0d in the case files", count, sample_count));
            return;
        end
        for (int i = 0; i < count; i++) check_history_word(samples[sample_next + i], "history sample");
        sample_next += count;
    endtask

    task automatic checkpoint(input int index);
        int          base;
        logic [31:0] known;
        logic [31:0] data;
        base  = index * CHECK_WORDS;
        known = checks[base];
        if (known[0]) expect_read(A_FRAME_COUNT, checks[base + 1], 32'hFFFF, "FRAME_COUNT");
        if (known[1]) expect_read(A_DROP_COUNT, checks[base + 2], 32'hFFFF, "DROP_COUNT");
        if (known[2]) begin
            reg_read(A_STATUS, data);
            if (data[3:0] !== checks[base + 3][3:0] || data[8] !== 1'b1)
                fail($sformatf("STATUS: got %03h, expected %03h", data[8:0], 9'h100 | checks[base + 3][3:0]));
            if (irq !== |(data[3:0] & irq_enable[3:0]))
                fail($sformatf("irq %0b with STATUS %01h and IRQ_ENABLE %01h", irq, data[3:0], irq_enable[3:0]));
            reg_write(A_STATUS, 32'hF);
            repeat (2) @(posedge clk_axi);
            if (irq !== 1'b0) fail("irq still high after STATUS was cleared");
            expect_read(A_STATUS, 32'h100, 32'h10F, "STATUS after its clear");
        end
        if (known[3]) begin
            for (int c = 0; c < 4; c++) expect_read(A_HIST_PTR + 4 * c, checks[base + 4 + c], 32'h7F, "HIST_PTR");
        end
        if (known[4]) begin
            for (int e = 0; e < 4 * entries; e++)
                expect_read(A_ENTRY + 4 * e, checks[base + 8 + e], 32'h8000_FFFF, $sformatf("ENTRY[%0d]", e));
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    task automatic reset_pulse(input int which);
        if (which & 1) rst_pix_n = 1'b0;
        if (which & 2) rst_core_n = 1'b0;
        if (which & 4) rst_axi_n = 1'b0;
        reset_seen = 1;
        fork
            if (which & 1) begin #(rst_pix_ns); rst_pix_n = 1'b1; end
            if (which & 2) begin #(rst_core_ns); rst_core_n = 1'b1; end
            if (which & 4) begin #(rst_axi_ns); rst_axi_n = 1'b1; end
        join
    endtask

    // An access in the first clk_axi cycle after the last release.
    task automatic access_after_reset(input int which);
        logic [31:0] data;
        logic [1:0]  resp;
        @(posedge clk_axi);
        if (which & 2) begin
            read_raw(A_CAL + 4, data, resp, 1);
            if (!(resp === SLVERR || (resp === OKAY && data === table_words[0][63:32])))
                fail($sformatf("table read right after rst_core_n: %08h answered %0d", data, resp));
        end else begin
            read_raw(A_ID, data, resp, 1);
            if (resp !== OKAY || data !== ID_VALUE)
                fail($sformatf("ID read right after reset: %08h answered %0d", data, resp));
        end
    endtask

    // rst_core_n held while firmware tries the core locations
    task automatic core_reset_probe();
        logic [31:0] data;
        logic [1:0]  resp;
        rst_core_n = 1'b0;
        repeat (8) @(posedge clk_axi);
        read_raw(A_ID, data, resp);
        if (resp !== OKAY || data !== ID_VALUE) fail("ID not answered during rst_core_n");
        reg_read(A_STATUS, data);
        if (data[8] !== 1'b0) fail("STATUS.CORE_READY set during rst_core_n");
        read_raw(A_CAL, data, resp);
        if (resp !== SLVERR) fail("table read during rst_core_n not answered SLVERR");
        read_raw(A_HIST_P, data, resp);
        if (resp !== SLVERR) fail("history read during rst_core_n not answered SLVERR");
        read_raw(A_HIST_PTR, data, resp);
        if (resp !== SLVERR) fail("HIST_PTR read during rst_core_n not answered SLVERR");
        read_raw(A_ENTRY, data, resp);
        if (resp !== SLVERR) fail("ENTRY read during rst_core_n not answered SLVERR");
        write_raw(A_CAL, ~table_words[0][31:0], resp);
        write_raw(A_CAL + 4, ~table_words[0][63:32], resp);
        if (resp !== SLVERR) fail("table write during rst_core_n not answered SLVERR");
        rst_core_n = 1'b1;
        access_after_reset(2);
        repeat (8) @(posedge clk_axi);
        expect_read(A_CAL, table_words[0][31:0], '1, "table word kept through rst_core_n");
        expect_read(A_CAL + 4, table_words[0][63:32], '1, "table word kept through rst_core_n");

        // rst_core_n over the first steps of a table read, a commit and a history read
        reg_read(A_HIST_U, history_kept[0]);
        reg_read(A_HIST_P, history_kept[1]);
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 16; offset++) access_reset(kind, offset);
        end
        expect_read(A_HIST_U, history_kept[0], '1, "history U after core resets during accesses");
        expect_read(A_HIST_P, history_kept[1], '1, "history P after core resets during accesses");
        expect_read(A_CAL, table_words[0][31:0], '1, "table word after core resets during accesses");
        expect_read(A_CAL + 4, table_words[0][63:32], '1, "table word after core resets during accesses");

        scan_mode_probe();
    endtask

    // Edges of clk_axi are counted from the handshake of one access (the
    // later of AW and W for a write). fall is the first edge that sees
    // rst_core_n low and answer the edge at which RVALID or BVALID rises.
    bit access_taken = 0;

    task automatic watch_access(input bit write, output int fall, output int answer);
        bit aw_done;
        bit w_done;
        bit answered;
        int count;
        aw_done  = 0;
        w_done   = 0;
        answered = 0;
        fall     = 0;
        answer   = 0;
        count    = 0;
        while (!access_taken) begin
            @(posedge clk_axi);
            if (write) begin
                aw_done = aw_done || (s_axi_awvalid && s_axi_awready);
                w_done  = w_done || (s_axi_wvalid && s_axi_wready);
                access_taken = aw_done && w_done;
            end else begin
                access_taken = s_axi_arvalid && s_axi_arready;
            end
        end
        while (!answered && count < 64) begin
            @(posedge clk_axi);
            count++;
            if (!rst_core_n && fall == 0) fall = count;
            if (write ? s_axi_bvalid : s_axi_rvalid) begin
                answered = 1;
                answer   = count - 1;
            end
        end
    endtask

    // U and P of history word 0, read on even and odd offsets
    logic [31:0] history_kept [2];

    // The slave decodes an access at the first edge after its handshake and
    // raises the core request at the third. CORE_READY falls at the second
    // edge that sees rst_core_n low, so the first edge that sees it low is
    // two after the first that sees the pin low. An access that sees
    // CORE_READY low at its decode edge is refused there, one that sees it
    // low before the request is ended at the third edge, and a later one at
    // the first edge that sees it low, unless the acknowledge came first.
    task automatic access_reset(input int kind, input int offset);
        logic [31:0] data;
        logic [31:0] kept;
        logic [15:0] addr;
        logic [1:0]  resp;
        int          cycles;
        bit          done;
        bit          write;
        int          fall;
        int          answer;
        int          expected;
        int          ready_low;
        string       what;
        write = (kind == 1);
        addr  = (kind == 2) ? (offset[0] ? A_HIST_P : A_HIST_U) : A_CAL + 4;
        kept  = (kind == 2) ? history_kept[offset[0]] : table_words[0][63:32];
        what  = (kind == 2) ? "history read" : write ? "commit" : "table read";

        // a finished access of the same kind just before
        if (write) begin
            reg_write(A_CAL, table_words[0][31:0]);
            reg_write(A_CAL + 4, table_words[0][63:32]);
        end else begin
            expect_read(addr, kept, '1, {what, " before a core reset"});
        end

        access_taken = 0;
        fork
            watch_access(write, fall, answer);
            begin
                if (write) u_axi.write(addr, kept, resp, cycles, done);
                else u_axi.read(addr, data, resp, cycles, done);
            end
            begin
                wait (access_taken);
                repeat (offset) @(posedge clk_core);
                #1;
                rst_core_n = 1'b0;
                #(rst_core_ns);
                rst_core_n = 1'b1;
            end
        join
        repeat (4) @(posedge clk_axi);

        ready_low = (fall == 0) ? 0 : fall + 2;
        expected  = (ready_low == 1) ? 1 : (ready_low <= 3) ? 3 : ready_low;
        if (!done) begin
            fail($sformatf("%s with rst_core_n %0d core cycles after its handshake not answered", what, offset));
        end else if (resp === SLVERR) begin
            if (fall == 0 || answer != expected)
                fail($sformatf("%s with rst_core_n seen at edge %0d answered SLVERR at edge %0d, expected %0d",
                               what, fall, answer, expected));
            if (!write && data !== 32'h0) fail($sformatf("%s refused with data %08h", what, data));
        end else if (resp === OKAY) begin
            if (ready_low >= 1 && ready_low <= 3)
                fail($sformatf("%s with CORE_READY low at edge %0d before its request answered OKAY", what, ready_low));
            if (!write && data !== kept) fail($sformatf("%s answered %08h", what, data));
        end else begin
            fail($sformatf("%s with rst_core_n %0d core cycles after its handshake answered %0d", what, offset, resp));
        end
        if (verbose) $display("%0.1f ns: %s, rst_core_n at %0d core cycles, seen at edge %0d, answer %0d at edge %0d",
                              $realtime, what, offset, fall, resp, answer);
    endtask

    // With scan_mode high and scan_en low the block runs in function, and
    // the reset synchronizers pass the reset pins straight through.
    task automatic scan_mode_probe();
        logic [31:0] data;
        logic [1:0]  resp;
        @(posedge clk_axi);
        #1;
        scan_mode = 1'b1;
        repeat (2) @(posedge clk_axi);
        #1;
        rst_core_n = 1'b0;
        repeat (8) @(posedge clk_axi);
        expect_read(A_STATUS, 32'h0, 32'h100, "STATUS.CORE_READY during rst_core_n in scan mode");
        read_raw(A_CAL + 4, data, resp);
        if (resp !== SLVERR || data !== 32'h0) fail("table read during rst_core_n in scan mode not refused");
        read_raw(A_HIST_U, data, resp);
        if (resp !== SLVERR) fail("history read during rst_core_n in scan mode not refused");

        // CORE_READY follows the pin, so the first read after the release sees it set
        @(posedge clk_axi);
        #1;
        rst_core_n = 1'b1;
        read_raw(A_STATUS, data, resp, 1);
        if (resp !== OKAY || data[8] !== 1'b1)
            fail("STATUS.CORE_READY not set in the first cycle after rst_core_n in scan mode");
        expect_read(A_CAL + 4, table_words[0][63:32], '1, "table word after rst_core_n in scan mode");
        expect_read(A_HIST_PTR, 32'h0, 32'h7F, "HIST_PTR after rst_core_n in scan mode");

        // synchronizers settled before the mode changes
        repeat (8) @(posedge clk_axi);
        #1;
        scan_mode = 1'b0;
        repeat (2) @(posedge clk_axi);
    endtask

    task automatic armed_reset(input int arg);
        int which;
        int pixel;
        int offset;
        int count;
        which  = arg & 7;
        pixel  = (arg >> 3) & 511;
        offset = (arg >> 12) & 255;

        // the sampling edge of the chosen pixel of the next line
        do @(posedge clk_pix); while (!(pix_valid && pix_sol));
        count = 0;
        while (count < pixel) begin
            @(posedge clk_pix);
            if (pix_valid) count++;
        end
        repeat (offset) @(posedge clk_core);
        #1;
        reset_pulse(which);
        access_after_reset(which);
    endtask

    // rst_axi_n swept over a history read that meets a line's record burst.
    // The read starts HIST_LEAD core cycles before the line's first record,
    // so that its request reaches the history unit with the tracker's writes.
    localparam int HIST_LEAD = 7;

    task automatic history_reset(input int arg);
        int          index;
        int          offset;
        int          base;
        int          cycles;
        int          idle_cycles;
        bit          done;
        longint      burst;
        logic [15:0] addr;
        logic [31:0] data;
        logic [1:0]  resp;
        index  = (arg >> 8) & 4095;
        offset = arg & 255;
        base   = index * CHECK_WORDS;
        addr   = A_HIST_P + 4 * checks[base + 40][8:0];
        burst  = eol_cycle[commits - 1] + latency_min;
        if (latency_lines == 0) fail("history reset with no measured record latency");
        while (core_cycle < burst - HIST_LEAD) @(posedge clk_core);
        while (!clk_axi) @(posedge clk_core);

        // offset 255: no reset, the read must wait for the burst
        if (offset == 255) begin
            u_axi.read(addr, data, resp, cycles, done, 1);
            if (!done || resp !== OKAY || data !== checks[base + 42])
                fail($sformatf("history read meeting a burst: %08h answered %0d", data, resp));
            repeat (20) @(posedge clk_axi);
            u_axi.read(addr, data, resp, idle_cycles, done);
            if (cycles <= idle_cycles)
                fail($sformatf("history read took %0d clk_axi cycles beside the burst and %0d alone",
                               cycles, idle_cycles));
            return;
        end

        // The read may finish before the reset or be cut off by it.
        fork
            begin
                u_axi.read(addr, data, resp, cycles, done, 1);
                if (done && (resp !== OKAY || data !== checks[base + 42]))
                    fail($sformatf("history read before rst_axi_n: %08h answered %0d", data, resp));
            end
            begin
                repeat (offset) @(posedge clk_core);
                #1;
                reset_pulse(RESET_AXI);
            end
        join
        access_after_reset(RESET_AXI);
        configure();
        expect_read(A_HIST_U + 4 * checks[base + 40][8:0], checks[base + 41], '1, "history U after rst_axi_n");
        expect_read(addr, checks[base + 42], '1, "history P after rst_axi_n");
    endtask

    // rst_axi_n swept over a table write: the low half, then the commit of
    // the complement of the word. The word must read back whole, old or new,
    // and the bench then writes the model's word back for the next line.
    int table_old_seen = 0;
    int table_new_seen = 0;
    int commits_cut    = 0;

    // write handshakes, counted at the later of AW and W
    int write_handshakes = 0;
    bit aw_seen = 0;
    bit w_seen  = 0;

    always @(posedge clk_axi) begin
        if (!rst_axi_n) begin
            aw_seen = 0;
            w_seen  = 0;
        end else begin
            aw_seen = aw_seen || (s_axi_awvalid && s_axi_awready);
            w_seen  = w_seen || (s_axi_wvalid && s_axi_wready);
            if (aw_seen && w_seen) begin
                write_handshakes++;
                aw_seen = 0;
                w_seen  = 0;
            end
        end
    end

    task automatic table_write_reset(input int arg);
        int          offset;
        int          c;
        int          w;
        bit          from_low;
        bit          last;
        bit          low_done;
        bit          commit_done;
        logic [1:0]  low_resp;
        logic [1:0]  commit_resp;
        int          cycles;
        int          first;
        int          taken;
        logic [15:0] addr;
        logic [63:0] old_word;
        logic [63:0] new_word;
        logic [63:0] word;
        string       where;
        offset      = arg & 255;
        c           = (arg >> 8) & 3;
        from_low    = arg[10];
        last        = arg[11];
        w           = (37 * offset + (from_low ? 300 : 5)) % 512;
        addr        = A_CAL + 16'h1000 * c + 8 * w;
        old_word    = table_words[512 * c + w];
        new_word    = ~old_word;
        low_done    = 0;
        commit_done = 0;
        where       = $sformatf("rst_axi_n %0d core cycles after the %s handshake", offset,
                                from_low ? "low half's" : "commit's");

        first = write_handshakes;
        fork
            begin
                u_axi.write(addr, new_word[31:0], low_resp, cycles, low_done);
                if (low_done) u_axi.write(addr + 4, new_word[63:32], commit_resp, cycles, commit_done);
            end
            begin
                wait (write_handshakes == first + (from_low ? 1 : 2));
                repeat (offset) @(posedge clk_core);
                #1;
                taken = write_handshakes - first;
                reset_pulse(RESET_AXI);
            end
        join
        access_after_reset(RESET_AXI);
        if (taken == 2 && !commit_done) commits_cut++;

        // whole old or whole new word
        reg_read(addr, word[31:0]);
        reg_read(addr + 4, word[63:32]);
        if (verbose) $display("%0.1f ns: table %0d word %0d, %s: %0d handshakes, low %0b, commit %0b, %s word",
                              $realtime, c, w, where, taken, low_done, commit_done,
                              (word === new_word) ? "new" : "old");
        if (word !== old_word && word !== new_word) begin
            fail($sformatf("table %0d word %0d, %s: %016h is neither the old %016h nor the new %016h", c, w,
                           where, word, old_word, new_word));
        end else if (commit_done && (commit_resp !== OKAY || word !== new_word)) begin
            fail($sformatf("table %0d word %0d, %s: commit answered %0d before the reset, word %016h", c, w,
                           where, commit_resp, word));
        end else if (!low_done && word !== old_word) begin
            fail($sformatf("table %0d word %0d, %s: low half cut off, yet the word changed", c, w, where));
        end else if (!from_low) begin
            if (word === new_word) table_new_seen++;
            else if (table_new_seen > 0)
                fail($sformatf("table %0d word %0d, %s: old word after a shorter offset wrote the new one", c, w,
                               where));
            else table_old_seen++;
        end

        // the model's word back for the next line
        reg_write(addr, old_word[31:0]);
        reg_write(addr + 4, old_word[63:32]);
        expect_read(addr, old_word[31:0], '1, "table word written back");
        expect_read(addr + 4, old_word[63:32], '1, "table word written back");
        configure();

        // The low-half sweep must reach the commit's handshake, and the commit
        // sweep both sides of the macro write.
        if (last && from_low && commits_cut == 0)
            fail("low-half sweep ended before the commit's handshake");
        if (last && !from_low && (table_old_seen == 0 || table_new_seen == 0))
            fail($sformatf("commit sweep gave %0d old and %0d new words, so it missed the macro write",
                           table_old_seen, table_new_seen));
    endtask

    // ------------------------------------------------------------------------
    // Firmware traffic on one table beside the lines
    // ------------------------------------------------------------------------
    bit traffic_on = 0;
    int traffic_reads = 0;
    int traffic_writes = 0;

    task automatic table_traffic(input int c);
        fork
            begin
                int w = 0;
                logic [31:0] data;
                while (traffic_on) begin
                    for (int half = 0; half < 2; half++) begin
                        reg_read(A_CAL + 16'h1000 * c + 8 * w + 4 * half, data);
                        if (data !== table_words[512 * c + w][32 * half +: 32])
                            fail($sformatf("table %0d word %0d read beside lines: %08h", c, w, data));
                        traffic_reads++;
                    end
                    w = (w + 37) % 512;
                end
            end
            begin
                int w = 5;
                while (traffic_on) begin
                    reg_write(A_CAL + 16'h1000 * c + 8 * w, table_words[512 * c + w][31:0]);
                    reg_write(A_CAL + 16'h1000 * c + 8 * w + 4, table_words[512 * c + w][63:32]);
                    traffic_writes++;
                    w = (w + 101) % 512;
                end
            end
        join
    endtask

    // ------------------------------------------------------------------------
    // Table word committed while its line is resampled
    // ------------------------------------------------------------------------
    // The commit of a spare word starts a set number of clk_axi cycles after
    // the next line's last pixel, and the case files expect that line to use
    // the new word. A commit to a free port is answered in about 10 clk_axi
    // cycles, so one answered sooner than COMMIT_HELD did not wait for the
    // resampler's reads and the run fails.
    localparam int COMMIT_HELD = 24;

    task automatic table_word(input int arg);
        int          w;
        int          c;
        int          delay;
        int          cycles;
        bit          done;
        logic [1:0]  resp;
        logic [15:0] addr;
        logic [63:0] word;
        w     = arg & 511;
        c     = (arg >> 9) & 3;
        delay = (arg >> 11) & 511;
        addr  = A_CAL + 16'h1000 * c + 8 * w;
        word  = table_words[2048 + 512 * c + w];

        do @(posedge clk_pix); while (!(pix_valid && pix_commit));
        repeat (delay) @(posedge clk_axi);
        reg_write(addr, word[31:0]);
        u_axi.write(addr + 4, word[63:32], resp, cycles, done);
        if (!done) begin
            fail($sformatf("commit of table %0d word %0d not answered", c, w));
            return;
        end
        note_answer(addr + 4, cycles);
        if (resp !== OKAY) fail($sformatf("commit of table %0d word %0d answered %0d", c, w, resp));
        if (cycles < COMMIT_HELD)
            fail($sformatf("commit of table %0d word %0d answered after %0d clk_axi cycles, with the port free",
                           c, w, cycles));
        $display("table %0d word %0d committed during its line, answered after %0d clk_axi cycles", c, w, cycles);
    endtask

    // ------------------------------------------------------------------------
    // Pixel stream
    // ------------------------------------------------------------------------
    int unsigned garbage = 32'h1234_5678;

    function automatic logic [31:0] next_garbage();
        garbage = garbage ^ (garbage << 13);
        garbage = garbage ^ (garbage >> 17);
        garbage = garbage ^ (garbage << 5);
        return garbage;
    endfunction

    // Pins change one nanosecond after the clock edge, so that the design's
    // flip-flops never race the bench.
    task automatic drive_idle();
        logic [31:0] noise;
        noise = next_garbage();
        #1;
        pix_valid  = 1'b0;
        pix_commit = 1'b0;
        pix_data   = noise[15:0];
        pix_chan   = noise[17:16];
        pix_sol    = noise[18];
        pix_eol    = noise[19];
    endtask

    task automatic wait_records(input int count, input int cycles);
        longint limit;
        limit = core_cycle + cycles;
        while (received < count && core_cycle < limit) @(posedge clk_core);
        if (received < count) fail($sformatf("%0d records of %0d after %0d core cycles", received, count, cycles));
        repeat (24) @(posedge clk_core);
    endtask

    task automatic do_action(input int code, input int arg);
        logic [31:0] data;
        case (code)
            DRAIN:       wait_records(arg, 8000);
            ENABLE_OFF:  reg_write(A_CTRL, 0);
            ENABLE_ON:   reg_write(A_CTRL, 1);
            PIX_FAST:    pix_half = 4.5;
            PIX_NORMAL:  pix_half = 10.0;
            CHECK:       checkpoint(arg);
            RECONFIGURE: configure();
            ARM_RESET:   fork armed_reset(arg); join_none
            RESET_NOW: begin
                if (arg & 8) core_reset_probe();
                else begin
                    reset_pulse(arg & 7);
                    access_after_reset(arg & 7);
                end
            end
            HIST_RESET:  history_reset(arg);
            TABLE_CHECK: begin
                load_table(arg & 3, arg >> 2);
                verify_table(arg & 3, arg >> 2);
                for (int a = 0; a < 4; a++) begin
                    reg_read(A_HIST_U + 4 * (128 * (arg & 3) + a), data);
                    reg_read(A_HIST_P + 4 * (128 * (arg & 3) + a), data);
                end
            end
            AXI_TRAFFIC: begin
                if (arg & 256) traffic_on = 0;
                else begin
                    traffic_on = 1;
                    fork table_traffic(arg & 3); join_none
                end
            end
            REGISTER_CHECK: register_check();
            HIST_SAMPLE: sample_history(arg);
            TABLE_RESET: table_write_reset(arg);
            TABLE_WORD:  fork table_word(arg); join_none
            default:     fail($sformatf("unknown action %02h", code));
        endcase
    endtask

    task automatic play_stream();
        logic [31:0] word;
        for (int i = 0; i < stream_count; i++) begin
            word = stream[i];
            case (word[31:28])
                4'h0: begin
                    @(posedge clk_pix);
                    #1;
                    pix_valid  = word[20];
                    pix_sol    = word[19];
                    pix_eol    = word[18];
                    pix_chan   = word[17:16];
                    pix_data   = word[15:0];
                    pix_commit = word[21];
                end
                4'h1: begin
                    repeat (word[23:0]) begin
                        @(posedge clk_pix);
                        drive_idle();
                    end
                end
                4'h2: begin
                    @(posedge clk_pix);
                    drive_idle();
                    do_action(word[27:20], word[19:0]);
                end
                default: fail($sformatf("stream word %0d: %08h", i, word));
            endcase
        end
        @(posedge clk_pix);
        drive_idle();
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        logic [31:0] data;
        realtime     idle_start;
        real         cycles_per_line;

        // Ports quiet, every reset asserted from the start
        rst_pix_n  = 1'b0;
        rst_core_n = 1'b0;
        rst_axi_n  = 1'b0;
        scan_en    = 1'b0;
        scan_mode  = 1'b0;
        scan_in    = '0;
        pix_valid  = 1'b0;
        pix_commit = 1'b0;
        pix_sol    = 1'b0;
        pix_eol    = 1'b0;
        pix_chan   = '0;
        pix_data   = '0;

        // Case files of the run
        if (!$value$plusargs("test=%s", test)) test = "workload";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
        dir = {dir, "/", test, "/"};
        $readmemh({dir, "meta.hex"}, meta);
        if (meta[0] !== 32'h5255_4342) begin
            $display("error: no case files in %s", dir);
            $display("BENCH FAIL no case files");
            $finish;
        end
        entries       = meta[1];
        stream_count  = meta[2];
        config_count  = meta[3];
        table_mask    = meta[4];
        record_count  = meta[5];
        check_count   = meta[6];
        watchdog_us   = meta[7];
        flags         = meta[8];
        history_count = meta[9];
        line_count    = meta[10];
        sample_count  = meta[11];
        $readmemh({dir, "stream.hex"}, stream);
        $readmemh({dir, "config.hex"}, config_writes);
        $readmemh({dir, "tables.hex"}, table_words);
        $readmemh({dir, "records.hex"}, records);
        $readmemh({dir, "truth.hex"}, truth);
        if (history_count > 0) $readmemh({dir, "history.hex"}, history);
        if (check_count > 0) $readmemh({dir, "checks.hex"}, checks);
        if (sample_count > 0) $readmemh({dir, "samples.hex"}, samples);

        // The workload runs the core 0.3% slow, so a 20 ns pixel line takes 1,200 cycles.
        core_half = (flags & 1) ? period_ns * 1.003 / 2.0 : period_ns / 2.0;
        pix_half  = 10.0;
        rst_pix_ns  = 4 * 20.0;
        rst_core_ns = (4 * 20.0 > 16 * core_half) ? 4 * 20.0 : 16 * core_half;
        rst_axi_ns  = 32 * core_half;
        clocks_on = 1;
        $display("run %s: %0d lines, %0d records, core period %0.4f ns", test, line_count, record_count,
                 2.0 * core_half);
        if (stream_count > MAX_STREAM || record_count > MAX_RECORDS || history_count > MAX_HIST ||
            check_count > MAX_CHECKS || sample_count > MAX_SAMPLES) begin
            $display("error: case files in %s larger than the bench's arrays", dir);
            $display("BENCH FAIL case size");
            $finish;
        end

        // Release after every reset's minimum length
        repeat (4) @(posedge clk_axi);
        reset_seen = 1;
        #(rst_axi_ns);
        rst_pix_n  = 1'b1;
        rst_core_n = 1'b1;
        rst_axi_n  = 1'b1;
        repeat (4) @(posedge clk_axi);
        if (rec_valid !== 1'b0 || irq !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
            fail("control outputs not at their reset values");

        // Identity and size
        expect_read(A_ID, ID_VALUE, '1, "ID");
        expect_read(A_PARAMS, (entries << 8) | (4 * entries), 32'hF3F, "PARAMS against the case files");
        expect_read(A_CTRL, 0, '1, "CTRL after reset");
        expect_read(A_STATUS, 32'h100, 32'h10F, "STATUS after reset");
        for (int c = 0; c < 4; c++) expect_read(A_HIST_PTR + 4 * c, 0, 32'h7F, "HIST_PTR after reset");
        if (errors > 0) begin
            $display("BENCH FAIL %0d errors before the first line", errors);
            $finish;
        end

        // Tables and configuration
        for (int c = 0; c < 4; c++) if (table_mask & (1 << c)) load_table(c);
        configure();
        register_rules();

        // Lines
        play_stream();
        wait_records(record_count, 8000);
        traffic_on = 0;
        if (received != record_count) fail($sformatf("%0d of %0d records", received, record_count));
        if (sample_next != sample_count)
            fail($sformatf("%0d of %0d history samples read", sample_next, sample_count));
        if (latency_lines > 0 && latency_max - latency_min > 2)
            fail($sformatf("record latency after the last pixel varies from %0d to %0d core cycles",
                           latency_min, latency_max));

        // Throughput and idle window of the workload
        if (flags & 4) begin
            cycles_per_line = real'(first_record[line_count - 1] - first_record[0]) / real'(line_count - 1);
            $display("FIGURE cycles_per_line %0.1f", cycles_per_line);
            $display("FIGURE record_latency_cycles %0d", latency_min);
            $display("FIGURE load_start_ns %0.1f", first_record_time);
            $display("FIGURE load_end_ns %0.1f", eol_time[commits - 1]);
            if (cycles_per_line > 1200.0) fail($sformatf("%0.1f core cycles per line", cycles_per_line));
            if (flags & 8) $display("table traffic: %0d reads, %0d writes", traffic_reads, traffic_writes);
        end
        if (flags & 16) begin
            idle_start = $realtime;
            $display("FIGURE idle_start_ns %0.1f", idle_start);
            compare_history();
            while ($realtime < idle_start + 20500.0) begin
                reg_read(A_STATUS, data);
                repeat (40) @(posedge clk_axi);
            end
            $display("FIGURE idle_end_ns %0.1f", $realtime);
        end else begin
            compare_history();
        end

        $display("longest answers in clk_axi cycles: registers %0d, tables %0d, history %0d",
                 longest[0], longest[1], longest[2]);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
