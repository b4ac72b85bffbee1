// ============================================================================
// input_stage.sv : line framing, dark, gain and window
// ============================================================================
module input_stage (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,
    // pixel stream from the FIFO
    input  logic             px_valid,
    input  logic [19:0]      px_word,        // {sol, eol, chan[1:0], data[15:0]}
    output logic             px_pop,
    // configuration and time
    input  logic             cfg_enable,
    input  logic [11:0]      now,
    // calibration read, highest priority, data two cycles after the request
    output logic [3:0]       cal_req,        // one-hot by channel
    output logic [8:0]       cal_addr,
    input  logic [4*64-1:0]  cal_rdata,      // channel c at [64c +: 64]
    // raw buffer write (port A)
    output logic             raw_we,
    output logic             raw_buf,
    output logic [8:0]       raw_addr,
    output logic [15:0]      raw_data,
    input  logic [1:0]       raw_busy,       // buffer still owned by the resampler
    // committed line
    output logic             line_valid,     // one cycle, the commit cycle
    output logic [21:0]      line_tag,       // {time, sequence, channel}
    output logic             line_buf,
    // events, each high for exactly two core cycles
    output logic             evt_drop,
    output logic             evt_frame
);

    localparam logic [1:0] OUTSIDE = 2'd0;
    localparam logic [1:0] IN_LINE = 2'd1;
    localparam logic [1:0] SKIP    = 2'd2;

    function automatic logic [15:0] saturate(input logic [17:0] value);
        if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
            return value[15:0];
        end
        return value[17] ? 16'h8000 : 16'h7FFF;
    endfunction

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    logic gclk;
    logic gate_enable;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_mode),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------
    logic        px_sol;
    logic        px_eol;
    logic [1:0]  px_chan;
    logic [15:0] px_data;

    assign px_sol  = px_word[19];
    assign px_eol  = px_word[18];
    assign px_chan = px_word[17:16];
    assign px_data = px_word[15:0];

    // The stage is faster than the pixel rate, so every word is taken at once.
    assign px_pop = px_valid;

    logic [1:0]  frame_state;
    logic [8:0]  pixel_index;
    logic [1:0]  line_chan;
    logic        next_buf;
    logic [7:0]  sequence_count [4];
    logic [7:0]  tag_sequence;
    logic [1:0]  tag_chan;

    logic        in_progress;
    logic        starts;
    logic        in_line;
    logic [8:0]  index;
    logic        last;
    logic        bad_end;
    logic        takes;
    logic        commits;
    logic        breaks_line;
    logic        stray;
    logic [1:0]  frame_errors;
    logic        dropped;
    logic [1:0]  chan;

    assign in_progress  = (frame_state == IN_LINE);
    assign starts       = px_sol & cfg_enable & ~raw_busy[next_buf];
    assign in_line      = starts | (~px_sol & in_progress);
    assign index        = px_sol ? 9'd0 : pixel_index;
    assign last         = &index;
    assign bad_end      = in_line & (px_eol ^ last);
    assign takes        = px_valid & in_line & ~bad_end;
    assign commits      = takes & last;
    assign chan         = px_sol ? px_chan : line_chan;

    // counts
    assign breaks_line  = px_valid & px_sol & in_progress;
    assign stray        = px_valid & ~px_sol & (frame_state == OUTSIDE);
    assign frame_errors = {1'b0, breaks_line} + {1'b0, px_valid & bad_end} + {1'b0, stray};
    assign dropped      = px_valid & px_sol & cfg_enable & raw_busy[next_buf];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            frame_state  <= OUTSIDE;
            pixel_index  <= '0;
            line_chan    <= '0;
            next_buf     <= 1'b0;
            for (int c = 0; c < 4; c++) begin
                sequence_count[c] <= '0;
            end
            tag_sequence <= '0;
            tag_chan     <= '0;
        end else if (px_valid) begin
            if (commits) begin
                frame_state <= OUTSIDE;
            end else if (takes) begin
                frame_state <= IN_LINE;
            end else if (px_sol || bad_end || frame_state == OUTSIDE) begin
                frame_state <= SKIP;
            end

            if (takes) begin
                pixel_index <= index + 9'd1;
            end

            if (starts) begin
                line_chan <= px_chan;
            end

            if (commits) begin
                next_buf                  <= ~next_buf;
                tag_sequence              <= sequence_count[line_chan];
                tag_chan                  <= line_chan;
                sequence_count[line_chan] <= sequence_count[line_chan] + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    // Events that meet are queued and sent as back-to-back two-cycle pulses,
    // each seen by exactly one clk_axi edge.
    logic [1:0] event_new [2];
    logic [4:0] event_available [2];
    logic [3:0] event_pending [2];
    logic [1:0] event_pulse;
    logic [1:0] event_second;
    logic [1:0] event_free;

    assign event_new[0] = frame_errors;
    assign event_new[1] = {1'b0, dropped};

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            event_available[e] = {1'b0, event_pending[e]} + {3'b000, event_new[e]};
            event_free[e]      = ~event_pulse[e] | event_second[e];
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < 2; e++) begin
                event_pending[e] <= '0;
            end
            event_pulse  <= '0;
            event_second <= '0;
        end else begin
            for (int e = 0; e < 2; e++) begin
                if (event_free[e] && event_available[e] != 5'd0) begin
                    event_pulse[e]   <= 1'b1;
                    event_second[e]  <= 1'b0;
                    event_pending[e] <= (event_available[e] > 5'd16) ? 4'd15 : 4'(event_available[e] - 5'd1);
                end else if (event_free[e]) begin
                    event_pulse[e]   <= 1'b0;
                    event_second[e]  <= 1'b0;
                    event_pending[e] <= '0;
                end else begin
                    event_second[e]  <= 1'b1;
                    event_pending[e] <= (event_available[e] > 5'd15) ? 4'd15 : event_available[e][3:0];
                end
            end
        end
    end

    assign evt_frame = event_pulse[0];
    assign evt_drop  = event_pulse[1];

    // ------------------------------------------------------------------------
    // Calibration request
    // ------------------------------------------------------------------------
    logic        req_valid;
    logic        req_commit;
    logic        req_buf;
    logic [1:0]  req_chan;
    logic [15:0] req_pixel;

    assign req_valid = |cal_req;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            cal_req    <= '0;
            cal_addr   <= '0;
            req_commit <= 1'b0;
        end else begin
            cal_req    <= takes ? (4'b0001 << chan) : 4'b0000;
            req_commit <= commits;
            if (takes) begin
                cal_addr <= index;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (takes) begin
            req_buf   <= next_buf;
            req_chan  <= chan;
            req_pixel <= px_data;
        end
    end

    // ------------------------------------------------------------------------
    // Macro access and calibration word select
    // ------------------------------------------------------------------------
    logic        wait_valid;
    logic        wait_commit;
    logic        wait_buf;
    logic [1:0]  wait_chan;
    logic [8:0]  wait_addr;
    logic [15:0] wait_pixel;

    logic        read_valid;
    logic        read_commit;
    logic        read_buf;
    logic [3:0]  read_select;
    logic [8:0]  read_addr;
    logic [15:0] read_pixel;
    logic [47:0] read_word;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid  <= 1'b0;
            wait_commit <= 1'b0;
            read_valid  <= 1'b0;
            read_commit <= 1'b0;
        end else begin
            wait_valid  <= req_valid;
            wait_commit <= req_commit;
            read_valid  <= wait_valid;
            read_commit <= wait_commit;
        end
    end

    always_ff @(posedge gclk) begin
        if (req_valid) begin
            wait_buf   <= req_buf;
            wait_chan  <= req_chan;
            wait_addr  <= cal_addr;
            wait_pixel <= req_pixel;
        end
        if (wait_valid) begin
            read_buf    <= wait_buf;
            read_select <= 4'b0001 << wait_chan;
            read_addr   <= wait_addr;
            read_pixel  <= wait_pixel;
        end
    end

    // The four ports' capture registers stand in two channels far apart, so
    // each port's data is gated by a select flip-flop of its own, which can
    // be placed by that port's gates, instead of by one shared channel number.
    always_comb begin
        read_word = '0;
        for (int c = 0; c < 4; c++) begin
            read_word = read_word | ({48{read_select[c]}} & cal_rdata[64*c +: 48]);
        end
    end

    // ------------------------------------------------------------------------
    // Dark subtraction
    // ------------------------------------------------------------------------
    logic        sub_valid;
    logic        sub_commit;
    logic        sub_buf;
    logic [8:0]  sub_addr;
    logic [15:0] sub_pixel;
    logic [15:0] sub_dark;
    logic [15:0] sub_gain;
    logic [15:0] sub_window;
    logic [16:0] difference;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            sub_valid  <= 1'b0;
            sub_commit <= 1'b0;
        end else begin
            sub_valid  <= read_valid;
            sub_commit <= read_commit;
        end
    end

    always_ff @(posedge gclk) begin
        if (read_valid) begin
            sub_buf    <= read_buf;
            sub_addr   <= read_addr;
            sub_pixel  <= read_pixel;
            sub_dark   <= read_word[15:0];
            sub_gain   <= read_word[31:16];
            sub_window <= read_word[47:32];
        end
    end

    assign difference = {1'b0, sub_pixel} - {1'b0, sub_dark};

    // ------------------------------------------------------------------------
    // Gain, partial products then sum
    // ------------------------------------------------------------------------
    logic               gmul_valid;
    logic               gmul_commit;
    logic               gmul_buf;
    logic [8:0]         gmul_addr;
    logic signed [15:0] gmul_d;
    logic [15:0]        gmul_gain;
    logic [15:0]        gmul_window;
    logic signed [23:0] gain_low;
    logic signed [23:0] gain_high;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            gmul_valid  <= 1'b0;
            gmul_commit <= 1'b0;
        end else begin
            gmul_valid  <= sub_valid;
            gmul_commit <= sub_commit;
        end
    end

    always_ff @(posedge gclk) begin
        if (sub_valid) begin
            gmul_buf    <= sub_buf;
            gmul_addr   <= sub_addr;
            gmul_d      <= saturate({difference[16], difference});
            gmul_gain   <= sub_gain;
            gmul_window <= sub_window;
        end
    end

    assign gain_low  = gmul_d * $signed({1'b0, gmul_gain[7:0]});
    assign gain_high = gmul_d * $signed({1'b0, gmul_gain[15:8]});

    logic               gsum_valid;
    logic               gsum_commit;
    logic               gsum_buf;
    logic [8:0]         gsum_addr;
    logic signed [23:0] gsum_low;
    logic signed [23:0] gsum_high;
    logic [15:0]        gsum_window;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]        gain_product;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            gsum_valid  <= 1'b0;
            gsum_commit <= 1'b0;
        end else begin
            gsum_valid  <= gmul_valid;
            gsum_commit <= gmul_commit;
        end
    end

    always_ff @(posedge gclk) begin
        if (gmul_valid) begin
            gsum_buf    <= gmul_buf;
            gsum_addr   <= gmul_addr;
            gsum_low    <= gain_low;
            gsum_high   <= gain_high;
            gsum_window <= gmul_window;
        end
    end

    assign gain_product = {gsum_high, 8'd0} + {{8{gsum_low[23]}}, gsum_low};

    // ------------------------------------------------------------------------
    // Window, partial products then sum
    // ------------------------------------------------------------------------
    logic               wmul_valid;
    logic               wmul_commit;
    logic               wmul_buf;
    logic [8:0]         wmul_addr;
    logic signed [15:0] wmul_g;
    logic [15:0]        wmul_window;
    logic signed [23:0] window_low;
    logic signed [23:0] window_high;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            wmul_valid  <= 1'b0;
            wmul_commit <= 1'b0;
        end else begin
            wmul_valid  <= gsum_valid;
            wmul_commit <= gsum_commit;
        end
    end

    always_ff @(posedge gclk) begin
        if (gsum_valid) begin
            wmul_buf    <= gsum_buf;
            wmul_addr   <= gsum_addr;
            wmul_g      <= saturate(gain_product[31:14]);
            wmul_window <= gsum_window;
        end
    end

    assign window_low  = wmul_g * $signed({1'b0, wmul_window[7:0]});
    assign window_high = wmul_g * $signed({1'b0, wmul_window[15:8]});

    logic               wsum_valid;
    logic               wsum_commit;
    logic               wsum_buf;
    logic [8:0]         wsum_addr;
    logic signed [23:0] wsum_low;
    logic signed [23:0] wsum_high;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]        window_product;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            wsum_valid  <= 1'b0;
            wsum_commit <= 1'b0;
        end else begin
            wsum_valid  <= wmul_valid;
            wsum_commit <= wmul_commit;
        end
    end

    always_ff @(posedge gclk) begin
        if (wmul_valid) begin
            wsum_buf  <= wmul_buf;
            wsum_addr <= wmul_addr;
            wsum_low  <= window_low;
            wsum_high <= window_high;
        end
    end

    assign window_product = {wsum_high, 8'd0} + {{8{wsum_low[23]}}, wsum_low};

    // ------------------------------------------------------------------------
    // Raw buffer write and commit
    // ------------------------------------------------------------------------
    // The tag is loaded one cycle ahead of the commit cycle, so it takes the
    // free-running counter plus one.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            raw_we     <= 1'b0;
            raw_buf    <= 1'b0;
            raw_addr   <= '0;
            raw_data   <= '0;
            line_valid <= 1'b0;
            line_tag   <= '0;
            line_buf   <= 1'b0;
        end else begin
            raw_we     <= wsum_valid;
            line_valid <= wsum_commit;
            if (wsum_valid) begin
                raw_buf  <= wsum_buf;
                raw_addr <= wsum_addr;
                raw_data <= saturate({window_product[31], window_product[31:15]});
            end
            if (wsum_commit) begin
                line_tag <= {now + 12'd1, tag_sequence, tag_chan};
                line_buf <= wsum_buf;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gate enable
    // ------------------------------------------------------------------------
    assign gate_enable = px_valid | req_valid | wait_valid | read_valid | sub_valid
                       | gmul_valid | gsum_valid | wmul_valid | wsum_valid
                       | raw_we | line_valid | (|event_pulse);

endmodule
