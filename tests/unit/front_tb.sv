// ============================================================================
// front_tb.sv : pixel front end against the framing and conditioning model
// ============================================================================
`timescale 1ps / 1ps

module front_tb;

    localparam int MAX_CYCLES  = 1 << 18;
    localparam int MAX_LINES   = 1 << 10;
    localparam int LINE_PIXELS = 512;
    localparam int DRAIN       = 4000;
    localparam int LATENCY     = 9;

    // ------------------------------------------------------------------------
    // Expected data
    // ------------------------------------------------------------------------
    logic [31:0] stim      [MAX_CYCLES];
    logic [19:0] pops      [MAX_CYCLES];
    logic [31:0] events    [MAX_CYCLES];
    logic [63:0] writes    [MAX_CYCLES];
    logic [79:0] lines     [MAX_LINES];
    logic [15:0] line_data [MAX_LINES * LINE_PIXELS];
    logic [63:0] cal       [4 * LINE_PIXELS];
    logic [31:0] counts    [6];

    string dir;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            dir = "build/unit/front";
        end
        $readmemh({dir, "/stim.hex"}, stim);
        $readmemh({dir, "/pops.hex"}, pops);
        $readmemh({dir, "/writes.hex"}, writes);
        $readmemh({dir, "/events.hex"}, events);
        $readmemh({dir, "/lines.hex"}, lines);
        $readmemh({dir, "/line_data.hex"}, line_data);
        $readmemh({dir, "/cal.hex"}, cal);
        $readmemh({dir, "/counts.hex"}, counts);
    end

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    // The core clock starts at an arbitrary offset from clk_pix.
    logic clk_pix    = 1'b0;
    logic clk_core   = 1'b0;
    logic rst_pix_n  = 1'b0;
    logic rst_core_n = 1'b0;
    logic pix_rst_n;
    logic core_rst_n;
    logic fifo_rd_rst_n;
    int   tick = 0;

    initial begin
        #3700;
        forever #4255 clk_core = ~clk_core;
    end

    always @(posedge clk_core) begin
        tick <= tick + 1;
    end

    // as in ruidoso.sv
    logic pix_pin_rst_n;
    logic pix_core_rst_n;
    logic core_pix_rst_n;

    reset_sync #(
        .STAGES (3)
    ) u_pix_rst (
        .clk       (clk_pix),
        .rst_in_n  (rst_pix_n),
        .scan_mode (1'b0),
        .rst_out_n (pix_pin_rst_n)
    );

    reset_sync #(
        .STAGES (3)
    ) u_pix_core_rst (
        .clk       (clk_pix),
        .rst_in_n  (rst_core_n),
        .scan_mode (1'b0),
        .rst_out_n (pix_core_rst_n)
    );

    assign pix_rst_n = pix_pin_rst_n & pix_core_rst_n;

    reset_sync u_core_rst (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_fifo_rd_rst (
        .clk       (clk_core),
        .rst_in_n  (rst_pix_n),
        .scan_mode (1'b0),
        .rst_out_n (core_pix_rst_n)
    );

    assign fifo_rd_rst_n = core_rst_n & core_pix_rst_n;

    logic [11:0] now;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            now <= '0;
        end else begin
            now <= now + 12'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic            pix_valid = 1'b0;
    logic [15:0]     pix_data  = '0;
    logic [1:0]      pix_chan  = '0;
    logic            pix_sol   = 1'b0;
    logic            pix_eol   = 1'b0;
    logic            fifo_wr_en;
    logic [19:0]     fifo_wr_data;
    logic            fifo_full;
    logic            px_valid;
    logic [19:0]     px_word;
    logic            px_pop;
    logic            cfg_enable = 1'b1;
    logic [3:0]      cal_req;
    logic [8:0]      cal_addr;
    logic [4*64-1:0] cal_rdata  = '0;
    logic            raw_we;
    logic            raw_wr_buf;
    logic [8:0]      raw_wr_addr;
    logic [15:0]     raw_wr_data;
    logic [1:0]      raw_busy   = '0;
    logic            line_valid;
    logic [21:0]     line_tag;
    logic            line_buf;
    logic            evt_drop;
    logic            evt_frame;
    logic            raw_rd_en   = 1'b0;
    logic            raw_rd_buf  = 1'b0;
    logic [8:0]      raw_rd_addr = '0;
    logic [15:0]     raw_rd_data;

    pix_capture u_pix_capture (
        .clk_pix   (clk_pix),
        .rst_n     (pix_rst_n),
        .pix_valid (pix_valid),
        .pix_data  (pix_data),
        .pix_chan  (pix_chan),
        .pix_sol   (pix_sol),
        .pix_eol   (pix_eol),
        .wr_en     (fifo_wr_en),
        .wr_data   (fifo_wr_data)
    );

    async_fifo #(
        .WIDTH (20)
    ) u_pix_fifo (
        .wr_clk   (clk_pix),
        .wr_rst_n (pix_rst_n),
        .wr_en    (fifo_wr_en),
        .wr_data  (fifo_wr_data),
        .wr_full  (fifo_full),
        .rd_clk   (clk_core),
        .rd_rst_n (fifo_rd_rst_n),
        .rd_valid (px_valid),
        .rd_data  (px_word),
        .rd_en    (px_pop)
    );

    input_stage u_input_stage (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .scan_mode  (1'b0),
        .px_valid   (px_valid),
        .px_word    (px_word),
        .px_pop     (px_pop),
        .cfg_enable (cfg_enable),
        .now        (now),
        .cal_req    (cal_req),
        .cal_addr   (cal_addr),
        .cal_rdata  (cal_rdata),
        .raw_we     (raw_we),
        .raw_buf    (raw_wr_buf),
        .raw_addr   (raw_wr_addr),
        .raw_data   (raw_wr_data),
        .raw_busy   (raw_busy),
        .line_valid (line_valid),
        .line_tag   (line_tag),
        .line_buf   (line_buf),
        .evt_drop   (evt_drop),
        .evt_frame  (evt_frame)
    );

    raw_buffer u_raw_buffer (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_mode (1'b0),
        .wr_en     (raw_we),
        .wr_buf    (raw_wr_buf),
        .wr_addr   (raw_wr_addr),
        .wr_data   (raw_wr_data),
        .rd_en     (raw_rd_en),
        .rd_buf    (raw_rd_buf),
        .rd_addr   (raw_rd_addr),
        .rd_data   (raw_rd_data)
    );

    // ------------------------------------------------------------------------
    // Error log
    // ------------------------------------------------------------------------
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 10) begin
            $display("front_tb: %0t ps: %s", $time, message);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pixel port and configuration
    // ------------------------------------------------------------------------
    // Everything is driven on falling edges, half a period from the edges
    // that sample it. An entry marked short gets a 9.4 ns clk_pix cycle, so
    // that words reach the core on consecutive cycles.
    bit running = 1'b0;
    int cycle = 0;
    int reset_hold = 0;
    int pix_half = 10000;

    initial begin
        forever begin
            drive_pixel();
            #(pix_half) clk_pix = 1'b1;
            #(pix_half) clk_pix = 1'b0;
        end
    end

    task automatic drive_pixel();
        pix_half = 10000;
        if (running && cycle < int'(counts[0])) begin
            if (stim[cycle][25]) begin
                pix_half = 4700;
            end
            pix_data   = stim[cycle][15:0];
            pix_chan   = stim[cycle][17:16];
            pix_sol    = stim[cycle][18];
            pix_eol    = stim[cycle][19];
            pix_valid  = stim[cycle][20];
            cfg_enable = stim[cycle][21];
            raw_busy   = stim[cycle][23:22];
            if (stim[cycle][24]) begin
                reset_hold = 4;
            end
            if (reset_hold > 0) begin
                rst_pix_n = 1'b0;
                reset_hold--;
            end else begin
                rst_pix_n = 1'b1;
            end
            cycle++;
        end else begin
            pix_valid = 1'b0;
            pix_sol   = 1'b0;
            pix_eol   = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Calibration responder
    // ------------------------------------------------------------------------
    // A request seen in cycle t is answered in cycle t+2; every other cycle
    // gets unrelated data, as a resampler or AXI read of the macro would.
    logic [3:0] req_history  [4];
    logic [8:0] addr_history [4];

    always @(negedge clk_core) begin
        for (int c = 0; c < 4; c++) begin
            if (req_history[(tick + 2) % 4][c]) begin
                cal_rdata[64*c +: 64] = cal[LINE_PIXELS*c + int'(addr_history[(tick + 2) % 4])];
            end else begin
                cal_rdata[64*c +: 64] = {$urandom, $urandom};
            end
        end
        if (cal_req != 4'b0000 && !$onehot(cal_req)) begin
            fail($sformatf("cal_req %b is not one-hot", cal_req));
        end
        req_history[tick % 4]  = cal_req;
        addr_history[tick % 4] = cal_addr;
    end

    // ------------------------------------------------------------------------
    // FIFO output and raw buffer writes
    // ------------------------------------------------------------------------
    // A word is written exactly LATENCY cycles after it leaves the FIFO.
    int pop_index   = 0;
    int write_index = 0;
    int pop_tick    [MAX_CYCLES];

    always @(negedge clk_core) begin
        if (raw_we) begin
            if (write_index >= int'(counts[2])) begin
                fail($sformatf("extra raw write %h", {raw_wr_buf, raw_wr_addr, raw_wr_data}));
            end else if ({raw_wr_buf, raw_wr_addr, raw_wr_data} != writes[write_index][25:0]) begin
                fail($sformatf("raw write %0d is buf %0d addr %0d data %h, expected %h",
                               write_index, raw_wr_buf, raw_wr_addr, raw_wr_data, writes[write_index][25:0]));
            end else if (tick != pop_tick[writes[write_index][63:32]] + LATENCY) begin
                fail($sformatf("raw write %0d %0d cycles after its word left the FIFO",
                               write_index, tick - pop_tick[writes[write_index][63:32]]));
            end
            write_index++;
        end
        if (px_valid && px_pop) begin
            if (pop_index >= int'(counts[1])) begin
                fail($sformatf("extra FIFO word %h", px_word));
            end else if (px_word != pops[pop_index]) begin
                fail($sformatf("FIFO word %0d is %h, expected %h", pop_index, px_word, pops[pop_index]));
            end
            pop_tick[pop_index] = tick;
            pop_index++;
        end
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    // An event may not come before the word that causes it has been taken.
    int          frame_high = 0;
    int          drop_high  = 0;
    int          frame_run  = 0;
    int          drop_run   = 0;
    logic [31:0] taken;

    always @(negedge clk_core) begin
        if (core_rst_n && ^{px_valid, px_pop, cal_req, raw_we, line_valid, evt_frame, evt_drop} === 1'bx) begin
            fail($sformatf("control output unknown %b %b %b %b %b %b %b", px_valid, px_pop, cal_req, raw_we, line_valid, evt_frame, evt_drop));
        end
        taken = (pop_index == 0) ? 32'd0 : events[pop_index - 1];
        if (evt_frame) begin
            frame_high++;
            frame_run++;
        end else begin
            if (frame_run % 2 != 0) begin
                fail($sformatf("evt_frame high for %0d cycles", frame_run));
            end
            frame_run = 0;
        end
        if (evt_drop) begin
            drop_high++;
            drop_run++;
        end else begin
            if (drop_run % 2 != 0) begin
                fail($sformatf("evt_drop high for %0d cycles", drop_run));
            end
            drop_run = 0;
        end
        if ((frame_high + 1) / 2 > int'(taken[15:0]) || (drop_high + 1) / 2 > int'(taken[31:16])) begin
            fail($sformatf("event pulse ahead of its word: %0d/%0d cycles after %0d words",
                           frame_high, drop_high, pop_index));
        end
    end

    // ------------------------------------------------------------------------
    // Committed lines and read-back through port B
    // ------------------------------------------------------------------------
    int          line_index = 0;
    int          read_line  = -1;
    int          read_addr  = LINE_PIXELS;
    bit          read_valid [2];
    int          read_word  [2];
    logic [79:0] expected;

    always @(negedge clk_core) begin
        // data of the read issued two cycles ago
        if (read_valid[1] && raw_rd_data != line_data[read_word[1]]) begin
            fail($sformatf("read-back of line %0d word %0d is %h, expected %h",
                           read_line, read_word[1] % LINE_PIXELS, raw_rd_data, line_data[read_word[1]]));
        end
        read_valid[1] = read_valid[0];
        read_word[1]  = read_word[0];

        if (line_valid) begin
            expected = lines[line_index];
            if (line_index >= int'(counts[3])) begin
                fail($sformatf("extra line %h", line_tag));
            end else if (line_tag[9:0] != expected[9:0] || line_buf != expected[10]) begin
                fail($sformatf("line %0d tag %h buf %0d, expected sequence %0d channel %0d buf %0d",
                               line_index, line_tag, line_buf, expected[9:2], expected[1:0], expected[10]));
            end
            if (line_tag[21:10] != now) begin
                fail($sformatf("line %0d time %0d in cycle %0d", line_index, line_tag[21:10], now));
            end
            if (tick != pop_tick[expected[79:48]] + LATENCY) begin
                fail($sformatf("line %0d committed %0d cycles after pixel 511 left the FIFO",
                               line_index, tick - pop_tick[expected[79:48]]));
            end
            // every event of a word up to pixel 511 has been sent
            if (frame_high < 2 * int'(expected[31:16]) || drop_high < 2 * int'(expected[47:32])) begin
                fail($sformatf("line %0d after %0d/%0d event cycles, expected %0d framing errors and %0d drops",
                               line_index, frame_high, drop_high, expected[31:16], expected[47:32]));
            end
            if (read_addr < LINE_PIXELS) begin
                fail($sformatf("line %0d committed during the read-back of line %0d", line_index, read_line));
            end
            read_line = line_index;
            read_addr = 0;
            raw_rd_buf = line_buf;
            line_index++;
            raw_rd_en = 1'b0;
            read_valid[0] = 1'b0;
        end else if (read_addr < LINE_PIXELS && $urandom_range(3) != 0) begin
            raw_rd_en     = 1'b1;
            raw_rd_addr   = 9'(read_addr);
            read_valid[0] = 1'b1;
            read_word[0]  = read_line * LINE_PIXELS + read_addr;
            read_addr++;
        end else begin
            raw_rd_en     = 1'b0;
            read_valid[0] = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence and summary
    // ------------------------------------------------------------------------
    initial begin
        read_valid[0] = 1'b0;
        read_valid[1] = 1'b0;
        #200000;
        rst_core_n = 1'b1;
        rst_pix_n  = 1'b1;
        #300000;
        running = 1'b1;
        wait (cycle >= int'(counts[0]));
        repeat (DRAIN) @(negedge clk_core);

        if (pop_index != int'(counts[1])) begin
            fail($sformatf("%0d FIFO words, expected %0d", pop_index, counts[1]));
        end
        if (write_index != int'(counts[2])) begin
            fail($sformatf("%0d raw writes, expected %0d", write_index, counts[2]));
        end
        if (line_index != int'(counts[3])) begin
            fail($sformatf("%0d lines, expected %0d", line_index, counts[3]));
        end
        if (frame_high != 2 * int'(counts[4]) || drop_high != 2 * int'(counts[5])) begin
            fail($sformatf("%0d/%0d event cycles, expected %0d framing errors and %0d drops",
                           frame_high, drop_high, counts[4], counts[5]));
        end
        if (read_addr < LINE_PIXELS) begin
            fail("read-back unfinished");
        end
        if (u_input_stage.gate_enable) begin
            fail("input stage clock gate open while idle");
        end

        $display("front_tb: %0d words, %0d writes, %0d lines, %0d framing errors, %0d drops",
                 pop_index, write_index, line_index, frame_high / 2, drop_high / 2);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
