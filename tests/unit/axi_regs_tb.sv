// ============================================================================
// axi_regs_tb.sv : self-checking testbench of the AXI register slave
// ============================================================================
`timescale 1ns / 1ps

module axi_regs_tb;

    parameter int TRACK_ENTRIES = 16;

    localparam int          REFLECTORS = TRACK_ENTRIES / 4;
    localparam logic [1:0]  OKAY       = 2'b00;
    localparam logic [1:0]  SLVERR     = 2'b10;
    localparam int          TIMEOUT    = 4000;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    // clk_axi rises with every other rising edge of clk_core.
    logic clk_core;
    logic clk_axi;
    logic rst_axi_n;
    logic rst_core_n;
    logic axi_rst_n;
    logic axi_rst_core_n;
    logic core_rst_n;
    logic core_ready;

    initial begin
        clk_core = 1'b0;
        clk_axi  = 1'b0;
        forever begin
            #4.255;
            clk_core = 1'b1;
            clk_axi  = 1'b1;
            #4.255;
            clk_core = 1'b0;
            #4.255;
            clk_core = 1'b1;
            clk_axi  = 1'b0;
            #4.255;
            clk_core = 1'b0;
        end
    end

    logic axi_port_rst_n;

    reset_sync_port u_axi_rst (
        .clk        (clk_axi),
        .rst_in_n   (rst_axi_n),
        .scan_mode  (1'b0),
        .port_rst_n (axi_port_rst_n),
        .rst_out_n  (axi_rst_n)
    );

    // the core side of the accesses is cleared by the register port's reset
    assign axi_rst_core_n = axi_rst_n;

    reset_sync u_core_rst (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_core_ready (
        .clk       (clk_axi),
        .rst_in_n  (rst_core_n),
        .scan_mode (1'b0),
        .rst_out_n (core_ready)
    );

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic [15:0]                  s_axi_awaddr;
    logic                         s_axi_awvalid;
    logic                         s_axi_awready;
    logic [31:0]                  s_axi_wdata;
    logic [3:0]                   s_axi_wstrb;
    logic                         s_axi_wvalid;
    logic                         s_axi_wready;
    logic [1:0]                   s_axi_bresp;
    logic                         s_axi_bvalid;
    logic                         s_axi_bready;
    logic [15:0]                  s_axi_araddr;
    logic                         s_axi_arvalid;
    logic                         s_axi_arready;
    logic [31:0]                  s_axi_rdata;
    logic [1:0]                   s_axi_rresp;
    logic                         s_axi_rvalid;
    logic                         s_axi_rready;
    logic                         irq;
    logic                         cfg_enable;
    logic [4*16-1:0]              cfg_scale;
    logic [4*16-1:0]              cfg_threshold;
    logic [3:0]                   cfg_direction;
    logic [TRACK_ENTRIES*18-1:0]  cfg_window;
    logic                         evt_drop;
    logic                         evt_frame;
    logic                         evt_wrap;
    logic                         evt_late;
    logic [TRACK_ENTRIES*17-1:0]  entry_status;
    logic [27:0]                  hist_ptr;
    logic [3:0]                   cal_req;
    logic                         cal_write;
    logic [9:0]                   cal_addr;
    logic [63:0]                  cal_wdata;
    logic [3:0]                   cal_ack;
    logic [4*32-1:0]              cal_rdata;
    logic                         hist_req;
    logic                         hist_sel;
    logic [8:0]                   hist_addr;
    logic                         hist_ack;
    logic [31:0]                  hist_rdata;

    axi_regs #(
        .TRACK_ENTRIES (TRACK_ENTRIES)
    ) u_dut (
        .clk           (clk_axi),
        .rst_n         (axi_rst_n),
        .port_rst_n    (axi_port_rst_n),
        .core_ready    (core_ready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .irq           (irq),
        .cfg_enable    (cfg_enable),
        .cfg_scale     (cfg_scale),
        .cfg_threshold (cfg_threshold),
        .cfg_direction (cfg_direction),
        .cfg_window    (cfg_window),
        .evt_drop      (evt_drop),
        .evt_frame     (evt_frame),
        .evt_wrap      (evt_wrap),
        .evt_late      (evt_late),
        .entry_status  (entry_status),
        .hist_ptr      (hist_ptr),
        .cal_req       (cal_req),
        .cal_write     (cal_write),
        .cal_addr      (cal_addr),
        .cal_wdata     (cal_wdata),
        .cal_ack       (cal_ack),
        .cal_rdata     (cal_rdata),
        .hist_req      (hist_req),
        .hist_sel      (hist_sel),
        .hist_addr     (hist_addr),
        .hist_ack      (hist_ack),
        .hist_rdata    (hist_rdata)
    );

    // ------------------------------------------------------------------------
    // Core side responders
    // ------------------------------------------------------------------------
    int   cal_delay_min [4];
    int   cal_delay_max [4];
    int   hist_delay_min;
    int   hist_delay_max;
    int   release_max;
    logic [3:0] cal_stale;
    logic hist_stale;
    int   stale_cycles;
    int   cal_errors [4];
    int   cal_accesses [4];
    int   hist_errors;
    int   hist_accesses;

    for (genvar c = 0; c < 4; c++) begin : g_cal
        axi_responder u_resp (
            .clk          (clk_core),
            .rst_n        (core_rst_n),
            .axi_rst_n    (axi_rst_core_n),
            .req          (cal_req[c]),
            .write        (cal_write),
            .addr         (cal_addr),
            .wdata        (cal_wdata),
            .ack          (cal_ack[c]),
            .rdata        (cal_rdata[32*c +: 32]),
            .delay_min    (cal_delay_min[c]),
            .delay_max    (cal_delay_max[c]),
            .release_max  (release_max),
            .stale_start  (cal_stale[c]),
            .stale_cycles (stale_cycles),
            .errors       (cal_errors[c]),
            .accesses     (cal_accesses[c])
        );
    end

    axi_responder u_hist_resp (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .axi_rst_n    (axi_rst_core_n),
        .req          (hist_req),
        .write        (1'b0),
        .addr         ({hist_sel, hist_addr}),
        .wdata        (64'd0),
        .ack          (hist_ack),
        .rdata        (hist_rdata),
        .delay_min    (hist_delay_min),
        .delay_max    (hist_delay_max),
        .release_max  (release_max),
        .stale_start  (hist_stale),
        .stale_cycles (stale_cycles),
        .errors       (hist_errors),
        .accesses     (hist_accesses)
    );

    function automatic logic [31:0] cal_mem(input int c, input int index);
        case (c)
            0:       return g_cal[0].u_resp.mem[index];
            1:       return g_cal[1].u_resp.mem[index];
            2:       return g_cal[2].u_resp.mem[index];
            default: return g_cal[3].u_resp.mem[index];
        endcase
    endfunction

    task automatic preload;
        for (int i = 0; i < 1024; i++) begin
            g_cal[0].u_resp.mem[i] = $urandom;
            g_cal[1].u_resp.mem[i] = $urandom;
            g_cal[2].u_resp.mem[i] = $urandom;
            g_cal[3].u_resp.mem[i] = $urandom;
            u_hist_resp.mem[i]     = $urandom;
        end
    endtask

    // ------------------------------------------------------------------------
    // Core events and core registers
    // ------------------------------------------------------------------------
    // Pending pulses are added on the falling edge of clk_core and taken on
    // the rising edge, so that the two never race. A caller of fire() is then
    // off the clk_axi grid until its next wait_axi().
    int   evt_pending [4];
    int   evt_left [4];
    int   evt_random;
    logic core_regs_random;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (int i = 0; i < 4; i++) begin
                evt_left[i] = 0;
            end
            {evt_late, evt_wrap, evt_frame, evt_drop} <= 4'd0;
            entry_status <= '0;
            hist_ptr     <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                if (evt_random > 0 && $urandom_range(evt_random - 1) == 0) begin
                    evt_pending[i] = evt_pending[i] + 1;
                end
                if (evt_left[i] == 0 && evt_pending[i] > 0) begin
                    evt_pending[i] = evt_pending[i] - 1;
                    evt_left[i]    = 2;
                end
            end
            evt_drop  <= (evt_left[0] > 0);
            evt_frame <= (evt_left[1] > 0);
            evt_wrap  <= (evt_left[2] > 0);
            evt_late  <= (evt_left[3] > 0);
            for (int i = 0; i < 4; i++) begin
                if (evt_left[i] > 0) begin
                    evt_left[i] = evt_left[i] - 1;
                end
            end

            if (core_regs_random && $urandom_range(3) == 0) begin
                entry_status[17*$urandom_range(TRACK_ENTRIES - 1) +: 17] <= 17'($urandom);
                hist_ptr[7*$urandom_range(3) +: 7] <= 7'($urandom);
            end
        end
    end

    task automatic fire(input int line, input int count);
        @(negedge clk_core);
        evt_pending[line] = evt_pending[line] + count;
    endtask

    // ------------------------------------------------------------------------
    // Address map of the interface specification
    // ------------------------------------------------------------------------
    typedef enum int {
        K_NONE,
        K_ID,
        K_CTRL,
        K_STATUS,
        K_IRQ_ENABLE,
        K_DROP_COUNT,
        K_FRAME_COUNT,
        K_PARAMS,
        K_CAL_HOLD,
        K_HIST_PTR,
        K_SCALE,
        K_THRESHOLD,
        K_DIRECTION,
        K_WINDOW,
        K_ENTRY,
        K_CAL,
        K_HIST
    } kind_t;

    function automatic kind_t kind_of(input logic [15:0] addr, output int channel, output int index,
                                      output int half);
        int a;
        int offset;
        a       = int'(addr) & 32'hFFFC;
        channel = 0;
        index   = 0;
        half    = 0;
        if (a == 'h0000) return K_ID;
        if (a == 'h0004) return K_CTRL;
        if (a == 'h0008) return K_STATUS;
        if (a == 'h000C) return K_IRQ_ENABLE;
        if (a == 'h0010) return K_DROP_COUNT;
        if (a == 'h0014) return K_FRAME_COUNT;
        if (a == 'h0018) return K_PARAMS;
        if (a == 'h0020) return K_CAL_HOLD;
        if (a >= 'h0040 && a <= 'h004C) begin
            channel = (a - 'h0040) / 4;
            return K_HIST_PTR;
        end
        if (a >= 'h0100 && a < 'h0200) begin
            channel = (a - 'h0100) / 'h40;
            offset  = (a - 'h0100) % 'h40;
            if (offset == 'h00) return K_SCALE;
            if (offset == 'h04) return K_THRESHOLD;
            if (offset == 'h08) return K_DIRECTION;
            if (offset >= 'h20 && offset < 'h20 + 4 * REFLECTORS) begin
                index = (offset - 'h20) / 4;
                return K_WINDOW;
            end
            return K_NONE;
        end
        if (a >= 'h0400 && a < 'h0400 + 4 * TRACK_ENTRIES) begin
            index = (a - 'h0400) / 4;
            return K_ENTRY;
        end
        if (a >= 'h4000 && a < 'h8000) begin
            channel = (a - 'h4000) / 'h1000;
            index   = ((a - 'h4000) % 'h1000) / 8;
            half    = (a % 8) / 4;
            return K_CAL;
        end
        if (a >= 'h8000 && a < 'h8800) begin
            index = (a - 'h8000) / 4;
            return K_HIST;
        end
        if (a >= 'hA000 && a < 'hA800) begin
            index = 512 + (a - 'hA000) / 4;
            return K_HIST;
        end
        return K_NONE;
    endfunction

    function automatic logic is_writable(input kind_t kind);
        return kind inside {K_CTRL, K_STATUS, K_IRQ_ENABLE, K_CAL_HOLD, K_SCALE, K_THRESHOLD, K_DIRECTION,
                            K_WINDOW, K_CAL};
    endfunction

    // ------------------------------------------------------------------------
    // Expected state
    // ------------------------------------------------------------------------
    logic        exp_enable;
    logic [3:0]  exp_status;
    logic [3:0]  exp_irq_enable;
    logic [15:0] exp_drop;
    logic [15:0] exp_frame;
    logic [31:0] exp_hold;
    logic [15:0] exp_scale [4];
    logic [15:0] exp_threshold [4];
    logic        exp_direction [4];
    logic [17:0] exp_window [4][8];
    logic [31:0] exp_cal [4][1024];

    task automatic expected_reset;
        exp_enable     = 1'b0;
        exp_status     = '0;
        exp_irq_enable = '0;
        exp_drop       = '0;
        exp_frame      = '0;
        exp_hold       = '0;
        for (int c = 0; c < 4; c++) begin
            exp_scale[c]     = '0;
            exp_threshold[c] = '0;
            exp_direction[c] = 1'b0;
            for (int r = 0; r < 8; r++) begin
                exp_window[c][r] = '0;
            end
        end
    endtask

    task automatic expected_cal_resync;
        for (int c = 0; c < 4; c++) begin
            for (int i = 0; i < 1024; i++) begin
                exp_cal[c][i] = cal_mem(c, i);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sampling at the clk_axi edge
    // ------------------------------------------------------------------------
    // Everything the slave saw at a rising edge is copied there by
    // non-blocking assignment and checked at the following falling edge.
    logic                         s_rst;
    logic                         s_core_ready;
    logic [3:0]                   s_evt;
    logic [TRACK_ENTRIES*17-1:0]  s_entry;
    logic [27:0]                  s_hist_ptr;
    logic [4:0]                   s_ack;
    logic [4:0]                   s_ack_previous;
    logic [4:0]                   s_req;
    logic                         s_awvalid;
    logic                         s_awready;
    logic [15:0]                  s_awaddr;
    logic                         s_wvalid;
    logic                         s_wready;
    logic [31:0]                  s_wdata;
    logic [3:0]                   s_wstrb;
    logic                         s_bvalid;
    logic                         s_bready;
    logic [1:0]                   s_bresp;
    logic                         s_arvalid;
    logic                         s_arready;
    logic [15:0]                  s_araddr;
    logic                         s_rvalid;
    logic                         s_rready;
    logic [1:0]                   s_rresp;
    logic [31:0]                  s_rdata;

    always @(posedge clk_axi) begin
        s_rst        <= axi_rst_n;
        s_core_ready <= core_ready;
        s_evt        <= {evt_late, evt_wrap, evt_frame, evt_drop};
        s_entry      <= entry_status;
        s_hist_ptr   <= hist_ptr;
        s_ack        <= {hist_ack, cal_ack};
        s_ack_previous <= s_ack;
        s_req        <= {hist_req, cal_req};
        s_awvalid    <= s_axi_awvalid;
        s_awready    <= s_axi_awready;
        s_awaddr     <= s_axi_awaddr;
        s_wvalid     <= s_axi_wvalid;
        s_wready     <= s_axi_wready;
        s_wdata      <= s_axi_wdata;
        s_wstrb      <= s_axi_wstrb;
        s_bvalid     <= s_axi_bvalid;
        s_bready     <= s_axi_bready;
        s_bresp      <= s_axi_bresp;
        s_arvalid    <= s_axi_arvalid;
        s_arready    <= s_axi_arready;
        s_araddr     <= s_axi_araddr;
        s_rvalid     <= s_axi_rvalid;
        s_rready     <= s_axi_rready;
        s_rresp      <= s_axi_rresp;
        s_rdata      <= s_axi_rdata;
    end

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------
    int          errors;
    logic        started;
    logic        check_read_data;
    logic        in_reset;
    int          aw_count;
    int          w_count;
    int          b_count;
    logic [15:0] write_addr;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [15:0] read_addr;
    logic        write_core_low;
    logic        write_core_high;
    logic        read_core_low;
    logic        read_core_high;
    int          coincidences;
    int          overlaps;
    int          edge_count;
    int          read_edge;
    int          write_edge;
    int          request_edge;
    logic        write_open;
    logic        read_open;

    task automatic fail(input string message);
        $display("ERROR %0t %s", $time, message);
        errors = errors + 1;
    endtask

    // core accesses allow either outcome only when core_ready changed during them
    function automatic logic [1:0] core_outcome(input logic seen_low, input logic seen_high);
        if (seen_low && seen_high) begin
            return 2'b11;
        end
        return seen_low ? SLVERR : OKAY;
    endfunction

    always @(negedge clk_axi) begin
        int          channel;
        int          index;
        int          half;
        kind_t       kind;
        logic [1:0]  resp;
        logic [31:0] data;
        logic [3:0]  clear;
        logic [17:0] window;

        if (started) begin
            if (!axi_rst_n || !s_rst) begin
                // reset: every port idle, expected state back to reset values
                if (!axi_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid
                                   || s_axi_rvalid || cal_req != 0 || hist_req || irq)) begin
                    fail("slave active in reset");
                end
                if (!in_reset) begin
                    expected_cal_resync();
                end
                in_reset   = 1'b1;
                expected_reset();
                aw_count   = 0;
                w_count    = 0;
                b_count    = 0;
                write_open = 1'b0;
                read_open  = 1'b0;
            end else begin
                in_reset   = 1'b0;
                edge_count = edge_count + 1;

                // handshakes at the edge
                if (s_awvalid && s_awready) begin
                    aw_count   = aw_count + 1;
                    write_addr = s_awaddr;
                end
                if (s_wvalid && s_wready) begin
                    w_count      = w_count + 1;
                    write_data   = s_wdata;
                    write_strobe = s_wstrb;
                end
                if ((s_awvalid && s_awready) || (s_wvalid && s_wready)) begin
                    if (!write_open) begin
                        write_core_low  = 1'b0;
                        write_core_high = 1'b0;
                    end
                    write_open = 1'b1;
                    write_edge = edge_count;
                end
                if (s_arvalid && s_arready) begin
                    read_edge      = edge_count;
                    read_addr      = s_araddr;
                    read_core_low  = 1'b0;
                    read_core_high = 1'b0;
                    read_open      = 1'b1;
                end
                if (write_open && read_open) begin
                    overlaps = overlaps + 1;
                end
                if (write_open) begin
                    write_core_low  = write_core_low | !s_core_ready;
                    write_core_high = write_core_high | s_core_ready;
                end
                if (read_open) begin
                    read_core_low  = read_core_low | !s_core_ready;
                    read_core_high = read_core_high | s_core_ready;
                end

                // response channels hold until taken
                if (s_bvalid && !s_bready && (!s_axi_bvalid || s_axi_bresp != s_bresp)) begin
                    fail("write response changed before it was taken");
                end
                if (s_rvalid && !s_rready && (!s_axi_rvalid || s_axi_rresp != s_rresp || s_axi_rdata != s_rdata)) begin
                    fail("read response changed before it was taken");
                end
                if (s_bvalid && s_bready) begin
                    b_count = b_count + 1;
                end

                // core requests start from a low acknowledge, never in core reset
                if ((({hist_req, cal_req} & ~s_req) & s_ack) != 0) begin
                    fail("request raised while its acknowledge was high");
                end
                if (({hist_req, cal_req} & ~s_req) != 0 && !s_core_ready) begin
                    fail("request raised while core_ready was low");
                end
                if (({hist_req, cal_req} & ~s_req) != 0) begin
                    request_edge = edge_count;
                end
                if ((s_req & s_ack & {hist_req, cal_req}) != 0) begin
                    fail("request held after its acknowledge was seen");
                end
                if ($countones({hist_req, cal_req}) > 1) begin
                    fail("more than one core request");
                end

                // read response, against the state before this edge
                if (s_axi_rvalid && !s_rvalid) begin
                    kind = kind_of(read_addr, channel, index, half);
                    resp = OKAY;
                    data = '0;
                    case (kind)
                        K_NONE:        resp = SLVERR;
                        K_ID:          data = 32'h5255_0001;
                        K_CTRL:        data = {31'd0, exp_enable};
                        K_STATUS:      data = {23'd0, s_core_ready, 4'd0, exp_status};
                        K_IRQ_ENABLE:  data = {28'd0, exp_irq_enable};
                        K_DROP_COUNT:  data = {16'd0, exp_drop};
                        K_FRAME_COUNT: data = {16'd0, exp_frame};
                        K_PARAMS:      data = 32'(REFLECTORS * 256 + TRACK_ENTRIES);
                        K_CAL_HOLD:    data = exp_hold;
                        K_SCALE:       data = {16'd0, exp_scale[channel]};
                        K_THRESHOLD:   data = {16'd0, exp_threshold[channel]};
                        K_DIRECTION:   data = {31'd0, exp_direction[channel]};
                        K_WINDOW: begin
                            window = exp_window[channel][index];
                            data   = {7'd0, window[17:9], 7'd0, window[8:0]};
                        end
                        K_HIST_PTR: begin
                            resp = s_core_ready ? OKAY : SLVERR;
                            data = {25'd0, s_hist_ptr[7*channel +: 7]};
                        end
                        K_ENTRY: begin
                            resp = s_core_ready ? OKAY : SLVERR;
                            data = {s_entry[17*index+16], 15'd0, s_entry[17*index +: 16]};
                        end
                        K_CAL: begin
                            resp = core_outcome(read_core_low, read_core_high);
                            data = exp_cal[channel][2*index+half];
                        end
                        K_HIST: begin
                            resp = core_outcome(read_core_low, read_core_high);
                            data = u_hist_resp.mem[index];
                        end
                        default: resp = SLVERR;
                    endcase
                    if (resp != 2'b11 && s_axi_rresp != resp) begin
                        fail($sformatf("read 0x%04h: response %0d, expected %0d", read_addr, s_axi_rresp, resp));
                    end
                    if (s_axi_rresp == SLVERR && s_axi_rdata != 0) begin
                        fail($sformatf("read 0x%04h: data 0x%08h with SLVERR", read_addr, s_axi_rdata));
                    end
                    if (s_axi_rresp == OKAY && check_read_data && s_axi_rdata != data) begin
                        fail($sformatf("read 0x%04h: data 0x%08h, expected 0x%08h", read_addr, s_axi_rdata, data));
                    end
                    if ((kind == K_CAL || kind == K_HIST) && (cal_req != 0 || hist_req)) begin
                        fail("request still high at the read response");
                    end
                    if ((kind == K_CAL && s_ack[channel]) || (kind == K_HIST && s_ack[4])) begin
                        fail("read answered before the acknowledge fell");
                    end
                    if (s_axi_rresp == OKAY && ((kind == K_CAL && !s_ack_previous[channel])
                                                || (kind == K_HIST && !s_ack_previous[4]))) begin
                        fail("read answered later than the first edge with the acknowledge low");
                    end
                    read_open = 1'b0;
                end

                // write response and its effect, taken at this edge
                clear = '0;
                if (s_axi_bvalid && !s_bvalid) begin
                    if (aw_count <= b_count || w_count <= b_count) begin
                        fail("write response before address and data");
                    end
                    kind = kind_of(write_addr, channel, index, half);
                    resp = OKAY;
                    if (kind == K_NONE || !is_writable(kind) || write_strobe != 4'b1111) begin
                        resp = SLVERR;
                    end else if (kind == K_CAL && half == 0) begin
                        resp = s_core_ready ? OKAY : SLVERR;
                    end else if (kind == K_CAL) begin
                        resp = core_outcome(write_core_low, write_core_high);
                    end
                    if (resp != 2'b11 && s_axi_bresp != resp) begin
                        fail($sformatf("write 0x%04h strobe %b: response %0d, expected %0d", write_addr,
                                       write_strobe, s_axi_bresp, resp));
                    end
                    if (s_axi_bresp == OKAY) begin
                        case (kind)
                            K_CTRL:       exp_enable = write_data[0];
                            K_STATUS:     clear = write_data[3:0];
                            K_IRQ_ENABLE: exp_irq_enable = write_data[3:0];
                            K_CAL_HOLD:   exp_hold = write_data;
                            K_SCALE:      exp_scale[channel] = write_data[15:0];
                            K_THRESHOLD:  exp_threshold[channel] = write_data[15:0];
                            K_DIRECTION:  exp_direction[channel] = write_data[0];
                            K_WINDOW:     exp_window[channel][index] = {write_data[24:16], write_data[8:0]};
                            K_CAL: begin
                                if (half == 0) begin
                                    exp_hold = write_data;
                                end else begin
                                    exp_cal[channel][2*index]   = exp_hold;
                                    exp_cal[channel][2*index+1] = write_data;
                                end
                            end
                            default: ;
                        endcase
                    end
                    if (kind == K_CAL && half == 1) begin
                        // a commit ended by the core reset may or may not have reached the table
                        if (s_axi_bresp == SLVERR && write_core_low
                            && cal_mem(channel, 2*index) == exp_hold && cal_mem(channel, 2*index+1) == write_data) begin
                            exp_cal[channel][2*index]   = exp_hold;
                            exp_cal[channel][2*index+1] = write_data;
                        end
                        if (cal_mem(channel, 2*index) != exp_cal[channel][2*index]
                            || cal_mem(channel, 2*index+1) != exp_cal[channel][2*index+1]) begin
                            fail($sformatf("table %0d word %0d holds 0x%08h_%08h", channel, index,
                                           cal_mem(channel, 2*index+1), cal_mem(channel, 2*index)));
                        end
                        if (cal_req != 0) begin
                            fail("request still high at the write response");
                        end
                        if (s_ack[channel]) begin
                            fail("commit answered before the acknowledge fell");
                        end
                        if (s_axi_bresp == OKAY && !s_ack_previous[channel]) begin
                            fail("commit answered later than the first edge with the acknowledge low");
                        end
                    end
                    write_open = 1'b0;
                end

                // status and counters
                if ((clear & s_evt) != 0) begin
                    coincidences = coincidences + 1;
                end
                exp_status = (exp_status & ~clear) | s_evt;
                if (s_evt[0] && exp_drop != 16'hFFFF) begin
                    exp_drop = exp_drop + 16'd1;
                end
                if (s_evt[1] && exp_frame != 16'hFFFF) begin
                    exp_frame = exp_frame + 16'd1;
                end

                // outputs after the edge
                if (irq != |(exp_status & exp_irq_enable)) begin
                    fail($sformatf("irq %0d with status %b and enable %b", irq, exp_status, exp_irq_enable));
                end
                if (cfg_enable != exp_enable) begin
                    fail("cfg_enable differs");
                end
                for (int c = 0; c < 4; c++) begin
                    if (cfg_scale[16*c +: 16] != exp_scale[c] || cfg_threshold[16*c +: 16] != exp_threshold[c]
                        || cfg_direction[c] != exp_direction[c]) begin
                        fail($sformatf("channel %0d configuration differs", c));
                    end
                    for (int r = 0; r < REFLECTORS; r++) begin
                        if (cfg_window[18*(c*REFLECTORS+r) +: 18] != exp_window[c][r]) begin
                            fail($sformatf("cfg_window entry %0d differs", c * REFLECTORS + r));
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite bus-functional model
    // ------------------------------------------------------------------------
    // One agent process per direction carries out the commands, so that the
    // sequence code stays small. Inputs change on a falling edge of clk_axi
    // and the slave samples them at the next rising edge.
    logic        bfm_abort;
    logic        write_go;
    logic [15:0] write_command_addr;
    logic [31:0] write_command_data;
    logic [3:0]  write_command_strobe;
    int          write_command_order;
    logic [1:0]  write_result;
    logic        read_go;
    logic [15:0] read_command_addr;
    logic [1:0]  read_result;
    logic [31:0] read_result_data;
    int          read_result_latency;

    task automatic wait_axi(input int cycles);
        repeat (cycles) @(negedge clk_axi);
    endtask

    task automatic address_write(output logic ok);
        int waited;
        waited        = 0;
        s_axi_awaddr  = write_command_addr;
        s_axi_awvalid = 1'b1;
        while (!s_axi_awready && !bfm_abort && waited < TIMEOUT) begin
            @(negedge clk_axi);
            waited++;
        end
        if (!bfm_abort) begin
            @(negedge clk_axi);
        end
        s_axi_awvalid = 1'b0;
        ok = !bfm_abort && waited < TIMEOUT;
    endtask

    task automatic data_write(output logic ok);
        int waited;
        waited       = 0;
        s_axi_wdata  = write_command_data;
        s_axi_wstrb  = write_command_strobe;
        s_axi_wvalid = 1'b1;
        while (!s_axi_wready && !bfm_abort && waited < TIMEOUT) begin
            @(negedge clk_axi);
            waited++;
        end
        if (!bfm_abort) begin
            @(negedge clk_axi);
        end
        s_axi_wvalid = 1'b0;
        ok = !bfm_abort && waited < TIMEOUT;
    endtask

    // order: 0 together, 1 address first, 2 data first, 3 random delays
    always begin : write_agent
        logic aw_ok;
        logic w_ok;
        int   waited;
        int   aw_delay;
        int   w_delay;

        wait (write_go);
        aw_ok        = 1'b1;
        w_ok         = 1'b1;
        write_result = 2'bxx;
        aw_delay     = 0;
        w_delay      = 0;
        if (write_command_order == 1) begin
            w_delay = 1 + $urandom_range(3);
        end else if (write_command_order == 2) begin
            aw_delay = 1 + $urandom_range(3);
        end else if (write_command_order == 3) begin
            aw_delay = $urandom_range(4);
            w_delay  = $urandom_range(4);
        end
        if (write_command_order == 1 || write_command_order == 2) begin
            // the first channel completes before the second one starts
            if (write_command_order == 1) begin
                address_write(aw_ok);
            end else begin
                data_write(w_ok);
            end
            wait_axi(write_command_order == 1 ? w_delay : aw_delay);
            if (write_command_order == 1) begin
                data_write(w_ok);
            end else begin
                address_write(aw_ok);
            end
        end else begin
            fork
                begin
                    wait_axi(aw_delay);
                    address_write(aw_ok);
                end
                begin
                    wait_axi(w_delay);
                    data_write(w_ok);
                end
            join
        end

        if (aw_ok && w_ok) begin
            wait_axi($urandom_range(2));
            s_axi_bready = 1'b1;
            waited       = 0;
            while (!s_axi_bvalid && !bfm_abort && waited < TIMEOUT) begin
                @(negedge clk_axi);
                waited++;
            end
            if (s_axi_bvalid && !bfm_abort) begin
                write_result = s_axi_bresp;
                @(negedge clk_axi);
            end else if (!bfm_abort) begin
                fail($sformatf("write 0x%04h: no response", write_command_addr));
            end
            s_axi_bready = 1'b0;
        end else if (!bfm_abort) begin
            fail($sformatf("write 0x%04h: address or data not taken", write_command_addr));
        end
        write_go = 1'b0;
    end

    always begin : read_agent
        int waited;

        wait (read_go);
        waited              = 0;
        read_result_latency = 0;
        read_result         = 2'bxx;
        read_result_data    = 'x;
        s_axi_araddr        = read_command_addr;
        s_axi_arvalid       = 1'b1;
        while (!s_axi_arready && !bfm_abort && waited < TIMEOUT) begin
            @(negedge clk_axi);
            waited++;
        end
        if (!bfm_abort) begin
            @(negedge clk_axi);
        end
        s_axi_arvalid = 1'b0;
        if (waited >= TIMEOUT) begin
            fail($sformatf("read 0x%04h: address not taken", read_command_addr));
        end else if (!bfm_abort) begin
            s_axi_rready = ($urandom_range(1) == 1);
            waited       = 0;
            while (!s_axi_rvalid && !bfm_abort && waited < TIMEOUT) begin
                @(negedge clk_axi);
                waited++;
            end
            read_result_latency = waited;
            if (s_axi_rvalid && !bfm_abort) begin
                read_result      = s_axi_rresp;
                read_result_data = s_axi_rdata;
                if (!s_axi_rready) begin
                    wait_axi($urandom_range(2));
                    s_axi_rready = 1'b1;
                end
                @(negedge clk_axi);
            end else if (!bfm_abort) begin
                fail($sformatf("read 0x%04h: no response", read_command_addr));
            end
        end
        s_axi_rready = 1'b0;
        read_go      = 1'b0;
    end

    task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, output logic [1:0] resp);
        write_command_addr   = addr;
        write_command_data   = data;
        write_command_strobe = strobe;
        write_command_order  = order;
        write_go             = 1'b1;
        wait (!write_go);
        resp = write_result;
    endtask

    task automatic axi_read(input logic [15:0] addr, output logic [1:0] resp, output logic [31:0] data,
                            output int latency);
        read_command_addr = addr;
        read_go           = 1'b1;
        wait (!read_go);
        resp    = read_result;
        data    = read_result_data;
        latency = read_result_latency;
    endtask

    // shorthands, checked by the scoreboard
    task automatic write(input logic [15:0] addr, input logic [31:0] data);
        logic [1:0] resp;
        axi_write(addr, data, 4'b1111, $urandom_range(3), resp);
    endtask

    task automatic read(input logic [15:0] addr);
        logic [1:0]  resp;
        logic [31:0] data;
        int          latency;
        axi_read(addr, resp, data, latency);
    endtask

    task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected);
        logic [1:0] resp;
        axi_write(addr, data, strobe, $urandom_range(3), resp);
        if (resp !== expected) begin
            fail($sformatf("write 0x%04h: response %0d, expected %0d", addr, resp, expected));
        end
    endtask

    task automatic expect_read(input logic [15:0] addr, input logic [1:0] expected);
        logic [1:0]  resp;
        logic [31:0] data;
        int          latency;
        axi_read(addr, resp, data, latency);
        if (resp !== expected) begin
            fail($sformatf("read 0x%04h: response %0d, expected %0d", addr, resp, expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Address lists
    // ------------------------------------------------------------------------
    function automatic logic [15:0] window_addr(input int c, input int r);
        return 16'('h0120 + 'h40 * c + 4 * r);
    endfunction

    function automatic logic [15:0] cal_addr_of(input int c, input int word, input int half);
        return 16'('h4000 + 'h1000 * c + 8 * word + 4 * half);
    endfunction

    function automatic logic [15:0] hist_addr_of(input int sel, input int word);
        return 16'((sel ? 'hA000 : 'h8000) + 4 * word);
    endfunction

    logic [15:0] register_list [$];
    logic [15:0] unmapped_list [$];

    task automatic build_lists;
        register_list = {16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0018, 16'h0020};
        for (int c = 0; c < 4; c++) begin
            register_list.push_back(16'('h0040 + 4 * c));
            register_list.push_back(16'('h0100 + 'h40 * c));
            register_list.push_back(16'('h0104 + 'h40 * c));
            register_list.push_back(16'('h0108 + 'h40 * c));
            for (int r = 0; r < REFLECTORS; r++) begin
                register_list.push_back(window_addr(c, r));
            end
        end
        for (int e = 0; e < TRACK_ENTRIES; e++) begin
            register_list.push_back(16'('h0400 + 4 * e));
        end

        unmapped_list = {16'h001C, 16'h0024, 16'h003C, 16'h0050, 16'h00FC, 16'h010C, 16'h011C, 16'h014C,
                         16'h0200, 16'h03FC, 16'h0480, 16'h1000, 16'h3FFC, 16'h8800, 16'h9FFC, 16'hA800,
                         16'hBFFC, 16'hC000, 16'hE000, 16'hFFFC};
        if (REFLECTORS < 8) begin
            unmapped_list.push_back(window_addr(0, REFLECTORS));
            unmapped_list.push_back(window_addr(3, 7));
        end
        if (TRACK_ENTRIES < 32) begin
            unmapped_list.push_back(16'('h0400 + 4 * TRACK_ENTRIES));
            unmapped_list.push_back(16'h047C);
        end
    endtask

    function automatic logic [15:0] random_core_addr;
        case ($urandom_range(2))
            0:       return cal_addr_of($urandom_range(3), $urandom_range(511), $urandom_range(1));
            1:       return hist_addr_of($urandom_range(1), $urandom_range(511));
            default: return register_list[$urandom_range(register_list.size() - 1)];
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Reset helpers
    // ------------------------------------------------------------------------
    // Minimum lengths: rst_axi_n 8 clk_axi cycles, rst_core_n 4 clk_pix
    // cycles (80 ns) and 8 clk_core cycles, taken here as 10 clk_core cycles.
    task automatic pulse_axi_reset(input real offset_ns);
        #(offset_ns);
        rst_axi_n = 1'b0;
        bfm_abort = 1'b1;
        #1;
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq) begin
            fail("slave handshake outputs not cleared at once by the AXI reset");
        end
        // the requests to the core fall at the first clk_axi edge after the pin
        @(posedge clk_axi);
        #1;
        if (cal_req != 0 || hist_req) begin
            fail("core requests not cleared at the first clk_axi edge after the AXI reset");
        end
        #(7 * 17.02 - 1);
        rst_axi_n = 1'b1;
    endtask

    task automatic pulse_core_reset(input real offset_ns);
        #(offset_ns);
        rst_core_n = 1'b0;
        #(10 * 8.51);
        rst_core_n = 1'b1;
    endtask

    // A leftover acknowledge is raised for a few core cycles once the
    // responder is out of reset, as a core that clears it late would do.
    task automatic stale_ack(input int port);
        wait (axi_rst_core_n && core_rst_n);
        @(negedge clk_core);
        if (port == 4) begin
            hist_stale = 1'b1;
        end else begin
            cal_stale[port] = 1'b1;
        end
        @(negedge clk_core);
        hist_stale = 1'b0;
        cal_stale  = '0;
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    task automatic test_first_cycle_after_axi_reset;
        logic [1:0]  resp;
        logic [31:0] data;
        int          latency;
        int          c;

        // port reset released mid-cycle, then both channels at the next edge
        wait_axi(2);
        rst_axi_n = 1'b0;
        bfm_abort = 1'b1;
        wait_axi(10);
        #3.0;
        rst_axi_n = 1'b1;
        @(negedge clk_axi);
        bfm_abort = 1'b0;
        fork
            write(16'h0100, 32'h0000_1234);
            read(16'h0000);
        join

        // first cycle in which the synchronized reset is released, with a
        // leftover acknowledge on the addressed table
        c = $urandom_range(3);
        rst_axi_n = 1'b0;
        bfm_abort = 1'b1;
        wait_axi(10);
        rst_axi_n = 1'b1;
        @(posedge axi_rst_n);
        @(negedge clk_axi);
        bfm_abort = 1'b0;
        fork
            stale_ack(c);
            write(cal_addr_of(c, 17, 1), $urandom);
            read(cal_addr_of(c, 3, 0));
        join

        // readies one edge after the synchronized release
        rst_axi_n = 1'b0;
        bfm_abort = 1'b1;
        wait_axi(10);
        rst_axi_n = 1'b1;
        @(posedge axi_rst_n);
        @(negedge clk_axi);
        if (s_axi_awready || s_axi_wready || s_axi_arready) begin
            fail("ready in the cycle of the reset release");
        end
        @(negedge clk_axi);
        if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
            fail("ready not raised one edge after the reset release");
        end
        bfm_abort = 1'b0;
        axi_read(16'h0018, resp, data, latency);
    endtask

    task automatic test_registers;
        // every register: write a random value, read it back
        foreach (register_list[i]) begin
            write(register_list[i], $urandom);
            read(register_list[i]);
        end
        foreach (register_list[i]) begin
            write(register_list[i], 32'hFFFF_FFFF);
            read(register_list[i]);
            write(register_list[i], 32'h0000_0000);
            read(register_list[i]);
        end

        // one configuration pattern left in place
        for (int c = 0; c < 4; c++) begin
            write(16'('h0100 + 'h40 * c), 32'(1000 + c));
            write(16'('h0104 + 'h40 * c), 32'(2000 + c));
            write(16'('h0108 + 'h40 * c), 32'(c % 2));
            for (int r = 0; r < REFLECTORS; r++) begin
                write(window_addr(c, r), {7'd0, 9'(20 + 30 * r + 3), 7'd0, 9'(20 + 30 * r)});
            end
        end
        write(16'h0004, 32'd1);
    endtask

    task automatic test_strobes;
        int accesses_before;
        for (int strobe = 0; strobe < 15; strobe++) begin
            expect_write(16'h0004, 32'd0, 4'(strobe), SLVERR);
            expect_write(16'h0100, $urandom, 4'(strobe), SLVERR);
            expect_write(16'h0020, $urandom, 4'(strobe), SLVERR);
            expect_write(window_addr(1, REFLECTORS - 1), $urandom, 4'(strobe), SLVERR);
            expect_write(cal_addr_of(2, 40, 0), $urandom, 4'(strobe), SLVERR);
            accesses_before = cal_accesses[2];
            expect_write(cal_addr_of(2, 40, 1), $urandom, 4'(strobe), SLVERR);
            wait_axi(4);
            if (cal_accesses[2] != accesses_before) begin
                fail("table written by a partial-strobe commit");
            end
        end
        foreach (register_list[i]) begin
            read(register_list[i]);
        end
        read(16'h0020);
    endtask

    task automatic test_unmapped;
        foreach (unmapped_list[i]) begin
            expect_read(unmapped_list[i], SLVERR);
            expect_write(unmapped_list[i], $urandom, 4'b1111, SLVERR);
        end

        // read-only locations refuse writes
        expect_write(16'h0000, $urandom, 4'b1111, SLVERR);
        expect_write(16'h0010, $urandom, 4'b1111, SLVERR);
        expect_write(16'h0014, $urandom, 4'b1111, SLVERR);
        expect_write(16'h0018, $urandom, 4'b1111, SLVERR);
        expect_write(16'h0044, $urandom, 4'b1111, SLVERR);
        expect_write(16'h0404, $urandom, 4'b1111, SLVERR);
        expect_write(hist_addr_of(0, 5), $urandom, 4'b1111, SLVERR);
        expect_write(hist_addr_of(1, 511), $urandom, 4'b1111, SLVERR);

        // address bits [1:0] are ignored
        for (int low = 1; low < 4; low++) begin
            write(16'(16'h0104 + low), $urandom);
            read(16'(16'h0104 + low));
            read(16'(16'h0000 + low));
            read(16'(cal_addr_of(1, 9, 1) + low));
        end
    endtask

    task automatic test_write_orders;
        for (int order = 0; order < 4; order++) begin
            for (int i = 0; i < 6; i++) begin
                logic [1:0] resp;
                axi_write(16'('h0104 + 'h40 * (i % 4)), $urandom, 4'b1111, order, resp);
                read(16'('h0104 + 'h40 * (i % 4)));
                axi_write(cal_addr_of(i % 4, 100 + i, 0), $urandom, 4'b1111, order, resp);
                axi_write(cal_addr_of(i % 4, 100 + i, 1), $urandom, 4'b1111, order, resp);
                read(cal_addr_of(i % 4, 100 + i, 0));
                read(cal_addr_of(i % 4, 100 + i, 1));
            end
        end
    endtask

    task automatic test_tables;
        logic [1:0]  resp;
        logic [31:0] data;
        int          latency;
        int          word;

        for (int c = 0; c < 4; c++) begin
            cal_delay_min[c] = 0;
            cal_delay_max[c] = 30;
        end

        // low half to CAL_HOLD, high half commits to its own word
        for (int c = 0; c < 4; c++) begin
            for (int i = 0; i < 8; i++) begin
                word = (i == 0) ? 0 : (i == 1) ? 511 : $urandom_range(511);
                write(cal_addr_of(c, $urandom_range(511), 0), $urandom);
                read(16'h0020);
                write(cal_addr_of(c, word, 1), $urandom);
                read(cal_addr_of(c, word, 0));
                read(cal_addr_of(c, word, 1));
            end
            write(16'h0020, $urandom);
            write(cal_addr_of(c, 300, 1), $urandom);
            read(cal_addr_of(c, 300, 0));
        end

        // an uncontested access raises its request at the third edge
        write(cal_addr_of(0, 33, 1), $urandom);
        if (request_edge - write_edge != 3) begin
            fail($sformatf("commit request %0d edges after the handshake", request_edge - write_edge));
        end
        read(hist_addr_of(1, 33));
        if (request_edge - read_edge != 3) begin
            fail($sformatf("history request %0d edges after the handshake", request_edge - read_edge));
        end

        // every history word of both memories is reachable
        for (int i = 0; i < 512; i += 37) begin
            read(hist_addr_of(0, i));
            read(hist_addr_of(1, i));
        end
        read(hist_addr_of(0, 511));
        read(hist_addr_of(1, 511));

        // the longest calibration wait
        cal_delay_min[2] = 950;
        cal_delay_max[2] = 950;
        write(cal_addr_of(2, 77, 1), $urandom);
        axi_read(cal_addr_of(2, 77, 0), resp, data, latency);
        $display("axi_regs_tb: read behind a 950-cycle calibration wait answered after %0d clk_axi cycles", latency);
        if (latency < 950 / 2 || latency > 950 / 2 + 10) begin
            fail("calibration wait outside its bound");
        end
        cal_delay_min[2] = 0;
        cal_delay_max[2] = 30;
    endtask

    task automatic test_core_registers;
        core_regs_random = 1'b1;
        for (int i = 0; i < 200; i++) begin
            read(16'('h0400 + 4 * $urandom_range(TRACK_ENTRIES - 1)));
            read(16'('h0040 + 4 * $urandom_range(3)));
        end
        for (int e = 0; e < TRACK_ENTRIES; e++) begin
            read(16'('h0400 + 4 * e));
        end
        core_regs_random = 1'b0;
    endtask

    task automatic test_concurrent;
        logic [1:0]  resp;
        logic [31:0] data;
        logic [31:0] old_high;
        logic [31:0] new_high;
        int          latency;
        logic [15:0] waddr;
        logic [15:0] raddr;

        hist_delay_min = 0;
        hist_delay_max = 20;
        for (int i = 0; i < 300; i++) begin
            case ($urandom_range(3))
                0:       waddr = cal_addr_of($urandom_range(3), $urandom_range(255), $urandom_range(1));
                1:       waddr = register_list[$urandom_range(register_list.size() - 1)];
                default: waddr = 16'('h0104 + 'h40 * $urandom_range(3));
            endcase
            raddr = random_core_addr();
            if (raddr >= 16'h4000 && raddr < 16'h8000) begin
                raddr = cal_addr_of($urandom_range(3), 256 + $urandom_range(255), $urandom_range(1));
            end
            fork
                write(waddr, $urandom);
                begin
                    wait_axi($urandom_range(3));
                    read(raddr);
                end
            join
        end

        // same table word, read and commit in the same cycle: the commit goes first
        write(cal_addr_of(1, 90, 0), 32'h0101_0101);
        wait_axi(2);
        old_high = exp_cal[1][181];
        new_high = ~old_high;
        fork
            write_together(cal_addr_of(1, 90, 1), new_high);
            axi_read(cal_addr_of(1, 90, 1), resp, data, latency);
        join
        if (data !== new_high) begin
            fail("read beside a commit in the same cycle did not return the new word");
        end

        // same word, random offsets: old or new, never a mix
        check_read_data = 1'b0;
        for (int i = 0; i < 40; i++) begin
            old_high = exp_cal[3][2*i+1];
            new_high = $urandom;
            fork
                begin
                    wait_axi($urandom_range(6));
                    write(cal_addr_of(3, i, 1), new_high);
                end
                begin
                    wait_axi($urandom_range(6));
                    axi_read(cal_addr_of(3, i, 1), resp, data, latency);
                end
            join
            if (data !== old_high && data !== new_high) begin
                fail($sformatf("read beside a commit returned 0x%08h", data));
            end
        end
        check_read_data = 1'b1;
    endtask

    task automatic write_together(input logic [15:0] addr, input logic [31:0] data);
        logic [1:0] resp;
        axi_write(addr, data, 4'b1111, 0, resp);
    endtask

    task automatic test_status;
        // random events against random clears and enables
        evt_random = 40;
        for (int i = 0; i < 300; i++) begin
            case ($urandom_range(3))
                0:       write(16'h000C, $urandom);
                1:       write(16'h0008, $urandom);
                default: read(16'(4 * $urandom_range(2, 5)));
            endcase
        end
        evt_random = 0;
        wait_axi(8);

        // an event at the clearing edge leaves its bit set
        write(16'h000C, 32'hF);
        for (int offset = 0; offset < 16; offset++) begin
            fire(offset % 4, 1);
            wait_axi(3);
            fork
                write_together(16'h0008, 32'hF);
                begin
                    #(offset * 8.51 / 2);
                    fire(offset % 4, 1);
                end
            join
            wait_axi(4);
            read(16'h0008);
        end
        if (coincidences == 0) begin
            fail("no event met a clearing write");
        end

        // counters saturate
        fire(0, 65540);
        fire(1, 65600);
        fire(2, 3);
        fire(3, 3);
        wait_axi(65700);
        read(16'h0010);
        read(16'h0014);
        read(16'h0008);
        write(16'h0008, 32'h5);
        read(16'h0008);
        write(16'h000C, 32'h2);
        write(16'h0008, 32'hA);
        read(16'h0008);
        write(16'h000C, 32'h0);
    endtask

    task automatic test_core_reset;
        logic [1:0]  resp;
        logic [31:0] data;
        int          latency;
        int          c;

        // reset while a commit and a history read wait for their acknowledge
        c = $urandom_range(3);
        cal_delay_min[c] = 300;
        cal_delay_max[c] = 300;
        fork
            expect_write(cal_addr_of(c, 5, 1), $urandom, 4'b1111, SLVERR);
            begin
                wait_axi(30);
                pulse_core_reset(2.0);
            end
        join
        cal_delay_min[c] = 0;
        cal_delay_max[c] = 10;
        wait_axi(6);

        hist_delay_min = 300;
        hist_delay_max = 300;
        fork
            expect_read(hist_addr_of(1, 44), SLVERR);
            begin
                wait_axi(25);
                pulse_core_reset(5.0);
            end
        join
        hist_delay_min = 0;
        hist_delay_max = 10;
        wait_axi(6);

        // held in reset: registers answer, core locations refuse at once
        rst_core_n = 1'b0;
        wait_axi(2);
        write(16'h0104, 32'h0000_4321);
        read(16'h0104);
        read(16'h0008);
        write(16'h0020, 32'h1357_9BDF);
        for (int k = 0; k < 6; k++) begin
            logic [15:0] addr;
            case (k)
                0:       addr = cal_addr_of(0, 1, 0);
                1:       addr = cal_addr_of(3, 2, 1);
                2:       addr = hist_addr_of(0, 3);
                3:       addr = hist_addr_of(1, 4);
                4:       addr = 16'h0040;
                default: addr = 16'h0400;
            endcase
            axi_read(addr, resp, data, latency);
            if (resp !== SLVERR || latency > 3) begin
                fail($sformatf("read 0x%04h in core reset: response %0d after %0d cycles", addr, resp, latency));
            end
        end
        expect_write(cal_addr_of(0, 1, 0), $urandom, 4'b1111, SLVERR);
        expect_write(cal_addr_of(2, 9, 1), $urandom, 4'b1111, SLVERR);
        read(16'h0020);

        // first cycle after the port release, then after core_ready rises
        #3.0;
        rst_core_n = 1'b1;
        @(negedge clk_axi);
        read(cal_addr_of(1, 6, 1));
        rst_core_n = 1'b0;
        wait_axi(6);
        rst_core_n = 1'b1;
        @(posedge core_ready);
        @(negedge clk_axi);
        fork
            read(hist_addr_of(0, 8));
            write(cal_addr_of(1, 7, 1), $urandom);
        join

        // leftover acknowledge when core_ready rises
        rst_core_n = 1'b0;
        wait_axi(6);
        rst_core_n = 1'b1;
        fork
            stale_ack(4);
            begin
                @(posedge core_ready);
                @(negedge clk_axi);
                read(hist_addr_of(1, 9));
            end
        join

        // reset in every cycle of a table access
        for (int k = 0; k < 40; k++) begin
            cal_delay_min[1] = 4;
            cal_delay_max[1] = 8;
            fork
                begin
                    if (k % 2 == 0) begin
                        write(cal_addr_of(1, 60 + k, 1), $urandom);
                    end else begin
                        read(cal_addr_of(1, 60 + k, 0));
                    end
                end
                begin
                    pulse_core_reset(k * 8.51 / 2 + 1.0);
                    @(posedge core_ready);
                    @(negedge clk_axi);
                    if (k % 2 == 0) begin
                        read(cal_addr_of(1, 60 + k, 1));
                    end else begin
                        write(cal_addr_of(1, 60 + k, 1), $urandom);
                    end
                end
            join
            read(cal_addr_of(1, 60 + k, 1));
        end
        cal_delay_min[1] = 0;
        cal_delay_max[1] = 10;
    endtask

    task automatic test_axi_reset;
        int c;

        // reset while a commit waits, with a leftover acknowledge after it
        for (int k = 0; k < 40; k++) begin
            c = k % 4;
            cal_delay_min[c] = 2;
            cal_delay_max[c] = 12;
            hist_delay_min   = 2;
            hist_delay_max   = 12;
            fork
                write(cal_addr_of(c, 200 + k, 1), $urandom);
                read(hist_addr_of(k % 2, 300 + k));
                pulse_axi_reset(k * 8.51 / 2 + 0.5);
            join
            @(negedge clk_axi);
            bfm_abort = 1'b0;
            fork
                begin
                    if (k % 3 == 0) begin
                        stale_ack(c);
                    end
                end
                read(hist_addr_of(1 - k % 2, 310 + k));
                write(cal_addr_of(c, 210 + k, 1), $urandom);
            join
            read(cal_addr_of(c, 210 + k, 1));
        end

        // both resets together, released in either order
        for (int k = 0; k < 4; k++) begin
            fork
                write(cal_addr_of(k, 5, 1), $urandom);
                begin
                    wait_axi(2);
                    pulse_axi_reset(k * 3.0);
                end
                begin
                    wait_axi(2);
                    rst_core_n = 1'b0;
                    #((k % 2 == 0) ? 90.0 : 200.0);
                    rst_core_n = 1'b1;
                end
            join
            @(negedge clk_axi);
            bfm_abort = 1'b0;
            read(16'h0104);
            wait_axi(4);
            read(cal_addr_of(k, 5, 1));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    task automatic run(input string name);
        $display("axi_regs_tb: %0t %s", $time, name);
    endtask

    initial begin
        int total;

        errors           = 0;
        started          = 1'b0;
        check_read_data  = 1'b1;
        in_reset         = 1'b0;
        coincidences     = 0;
        overlaps         = 0;
        edge_count       = 0;
        bfm_abort        = 1'b0;
        write_go         = 1'b0;
        read_go          = 1'b0;
        rst_axi_n        = 1'b0;
        rst_core_n       = 1'b0;
        s_axi_awaddr     = '0;
        s_axi_awvalid    = 1'b0;
        s_axi_wdata      = '0;
        s_axi_wstrb      = '0;
        s_axi_wvalid     = 1'b0;
        s_axi_bready     = 1'b0;
        s_axi_araddr     = '0;
        s_axi_arvalid    = 1'b0;
        s_axi_rready     = 1'b0;
        release_max      = 3;
        stale_cycles     = 30;
        cal_stale        = '0;
        hist_stale       = 1'b0;
        hist_delay_min   = 0;
        hist_delay_max   = 10;
        evt_random       = 0;
        core_regs_random = 1'b0;
        for (int i = 0; i < 4; i++) begin
            cal_delay_min[i] = 0;
            cal_delay_max[i] = 10;
            evt_pending[i]   = 0;
        end
        preload();
        expected_reset();
        expected_cal_resync();
        build_lists();

        wait_axi(2);
        started = 1'b1;
        wait_axi(10);
        rst_core_n = 1'b1;
        rst_axi_n  = 1'b1;
        wait_axi(4);

        run("first_cycle_after_axi_reset");
        test_first_cycle_after_axi_reset();
        run("registers");
        test_registers();
        run("strobes");
        test_strobes();
        run("unmapped");
        test_unmapped();
        run("write_orders");
        test_write_orders();
        run("tables");
        test_tables();
        run("core_registers");
        test_core_registers();
        run("concurrent");
        test_concurrent();
        run("status");
        test_status();
        run("core_reset");
        test_core_reset();
        run("axi_reset");
        test_axi_reset();
        wait_axi(20);

        if (overlaps == 0) begin
            fail("no read overlapped a write");
        end
        total = errors + hist_errors;
        for (int c = 0; c < 4; c++) begin
            total = total + cal_errors[c];
        end
        $display("axi_regs_tb: TRACK_ENTRIES %0d, overlapping cycles %0d, clear-event coincidences %0d",
                 TRACK_ENTRIES, overlaps, coincidences);
        if (total == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL %0d errors", total);
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("UNIT FAIL timeout");
        $finish;
    end

endmodule
