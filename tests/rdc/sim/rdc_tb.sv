// ============================================================================
// rdc_tb.sv : reset-domain crossing sweep on the delayed netlist
// ============================================================================
`timescale 1ns/1ps

module rdc_tb;

    localparam real CORE_NS    = 8.51;
    localparam real PIX_NS     = 20.0;
    localparam real DRIVE_NS   = 1.0;
    localparam int  REFLECTORS = 2;
    localparam int  LATENCY    = 2643;
    localparam int  MAX_LINES  = 4096;

    // Register map
    localparam logic [15:0] CTRL        = 16'h0004;
    localparam logic [15:0] STATUS      = 16'h0008;
    localparam logic [15:0] DROP_COUNT  = 16'h0010;
    localparam logic [15:0] FRAME_COUNT = 16'h0014;
    localparam logic [15:0] PARAMS      = 16'h0018;

    function automatic logic [15:0] scale_address(input int channel);
        return 16'(16'h0100 + 16'h0040 * channel);
    endfunction

    function automatic logic [15:0] threshold_address(input int channel);
        return 16'(16'h0104 + 16'h0040 * channel);
    endfunction

    function automatic logic [15:0] window_address(input int channel, input int reflector);
        return 16'(16'h0120 + 16'h0040 * channel + 4 * reflector);
    endfunction

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic        clk_pix = 1'b0;
    logic        clk_core = 1'b0;
    logic        clk_axi = 1'b0;
    logic        rst_pix_n = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_axi_n = 1'b0;
    logic        pix_valid = 1'b0;
    logic [15:0] pix_data = '0;
    logic [1:0]  pix_chan = '0;
    logic        pix_sol = 1'b0;
    logic        pix_eol = 1'b0;
    logic        rec_valid;
    logic [63:0] rec_data;
    logic [15:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic        awready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [15:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready = 1'b0;
    logic        irq;
    logic [7:0]  scan_out;

    ruidoso dut (
        .clk_pix       (clk_pix),
        .rst_pix_n     (rst_pix_n),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .pix_chan      (pix_chan),
        .pix_sol       (pix_sol),
        .pix_eol       (pix_eol),
        .rec_valid     (rec_valid),
        .rec_data      (rec_data),
        .clk_axi       (clk_axi),
        .rst_axi_n     (rst_axi_n),
        .s_axi_awaddr  (awaddr),
        .s_axi_awvalid (awvalid),
        .s_axi_awready (awready),
        .s_axi_wdata   (wdata),
        .s_axi_wstrb   (wstrb),
        .s_axi_wvalid  (wvalid),
        .s_axi_wready  (wready),
        .s_axi_bresp   (bresp),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (bready),
        .s_axi_araddr  (araddr),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (arready),
        .s_axi_rdata   (rdata),
        .s_axi_rresp   (rresp),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (rready),
        .irq           (irq),
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // clk_axi rises with every other clk_core edge. The pixel clock starts at
    // an odd phase, so its phase against clk_core moves from line to line.
    realtime core_edge_time = 0.0;
    longint  core_cycle = 0;

    initial begin
        forever begin
            #(CORE_NS / 2.0);
            clk_core = 1'b1;
            if (core_cycle % 2 == 0) begin
                clk_axi = 1'b1;
            end else begin
                clk_axi = 1'b0;
            end
            core_edge_time = $realtime;
            core_cycle++;
            #(CORE_NS / 2.0);
            clk_core = 1'b0;
        end
    end

    initial begin
        #3.37;
        forever begin
            clk_pix = 1'b1;
            #(PIX_NS / 2.0);
            clk_pix = 1'b0;
            #(PIX_NS / 2.0);
        end
    end

    // ------------------------------------------------------------------------
    // Misses
    // ------------------------------------------------------------------------
    // A miss is counted once per sweep point (or once for a fault outside
    // the sweep), however many checks it fails.
    localparam int MAX_POINTS = 4096;

    int misses = 0;
    bit point_missed [MAX_POINTS];
    bit other_missed = 0;

    task automatic miss_at(input int point, input string text);
        if (point < 0) begin
            if (!other_missed) misses++;
            other_missed = 1;
        end else begin
            if (!point_missed[point]) misses++;
            point_missed[point] = 1;
        end
        $display("MISS %0t %s", $realtime, text);
    endtask

    task automatic miss(input string text);
        miss_at(-1, text);
    endtask

    // An offset that lies before the moment the edge is known cannot be run.
    task automatic wait_until(input realtime moment, input int point);
        if (moment < $realtime) begin
            miss_at(point, $sformatf("point %0d: reset time %0t lies before its reference was known", point, moment));
        end else begin
            #(moment - $realtime);
        end
    endtask

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    // A transaction that meets rst_axi_n is abandoned without a response.
    bit axi_abort = 0;

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
        bit address_done;
        bit data_done;
        int cycles;
        address_done = 0;
        data_done    = 0;
        cycles       = 0;
        response     = 2'b11;
        @(posedge clk_axi);
        #(DRIVE_NS);
        awaddr  = address;
        awvalid = 1'b1;
        wdata   = data;
        wstrb   = 4'hF;
        wvalid  = 1'b1;
        bready  = 1'b1;
        forever begin
            @(posedge clk_axi);
            cycles++;
            if (bvalid && bready && address_done && data_done) begin
                response = bresp;
                break;
            end
            if (awvalid && awready) address_done = 1;
            if (wvalid && wready) data_done = 1;
            if (axi_abort) break;
            if (cycles > 4000) begin
                miss($sformatf("write 0x%04h hangs", address));
                break;
            end
            #(DRIVE_NS);
            if (address_done) awvalid = 1'b0;
            if (data_done) wvalid = 1'b0;
        end
        #(DRIVE_NS);
        awvalid = 1'b0;
        wvalid  = 1'b0;
        bready  = 1'b0;
    endtask

    event    read_taken;
    realtime read_taken_time = 0.0;

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
        bit address_done;
        int cycles;
        address_done = 0;
        cycles       = 0;
        data         = '0;
        response     = 2'b11;
        @(posedge clk_axi);
        #(DRIVE_NS);
        araddr  = address;
        arvalid = 1'b1;
        rready  = 1'b1;
        forever begin
            @(posedge clk_axi);
            cycles++;
            if (rvalid && rready && address_done) begin
                data     = rdata;
                response = rresp;
                break;
            end
            if (arvalid && arready) begin
                address_done    = 1;
                read_taken_time = $realtime;
                -> read_taken;
            end
            if (axi_abort) break;
            if (cycles > 4000) begin
                miss($sformatf("read 0x%04h hangs", address));
                break;
            end
            #(DRIVE_NS);
            if (address_done) arvalid = 1'b0;
        end
        #(DRIVE_NS);
        arvalid = 1'b0;
        rready  = 1'b0;
    endtask

    task automatic write_checked(input logic [15:0] address, input logic [31:0] data);
        logic [1:0] response;
        axi_write(address, data, response);
        if (response != 2'b00) begin
            miss($sformatf("write 0x%04h answered %0d", address, response));
        end
    endtask

    // What rst_axi_n clears, written again
    task automatic configure();
        for (int channel = 0; channel < 2; channel++) begin
            write_checked(scale_address(channel), 32'h0000_0400);
            write_checked(threshold_address(channel), 32'h0000_0400);
            write_checked(window_address(channel, 0), {7'd0, 9'd60, 7'd0, 9'd4});
            write_checked(window_address(channel, 1), {7'd0, 9'd200, 7'd0, 9'd61});
        end
        write_checked(CTRL, 32'h0000_0001);
    endtask

    // ------------------------------------------------------------------------
    // Calibration tables
    // ------------------------------------------------------------------------
    // Loaded straight into the macro models: dark 0, gain 1.0, window 1.0 and
    // source position k, which is a legal table for every channel.
    function automatic logic [63:0] table_word(input int word);
        return {16'(word << 7), 16'h7FFF, 16'h4000, 16'h0000};
    endfunction

    initial begin
        for (int word = 0; word < 512; word++) begin
            dut.\g_cal[0].u_cal.u_sram.u_macro .i_core.memory[word] = table_word(word);
            dut.\g_cal[1].u_cal.u_sram.u_macro .i_core.memory[word] = table_word(word);
        end
    end

    // ------------------------------------------------------------------------
    // Lines
    // ------------------------------------------------------------------------
    int          line_count = 0;
    int          line_channel [MAX_LINES];
    bit          line_optional [MAX_LINES];
    realtime     line_end [MAX_LINES];
    int          line_offset_ps [MAX_LINES];
    int          line_point [MAX_LINES];
    bit          line_wrong [MAX_LINES];
    int          line_records [MAX_LINES];
    int          sol_count = 0;
    int          eol_count = 0;
    realtime     eol_drive_time = 0.0;

    function automatic logic [15:0] pixel(input int index, input int channel);
        real fringe;
        fringe = $cos(2.0 * 3.14159265 * (channel == 0 ? 23.0 : 87.0) * index / 512.0);
        return 16'($rtoi(12000.0 + 6000.0 * fringe));
    endfunction

    task automatic send_line(input int channel, input bit optional, input int point = -1, input int offset_ps = 0);
        int line;
        line = line_count;
        line_offset_ps[line] = offset_ps;
        line_point[line] = point;
        line_wrong[line] = 0;
        line_channel[line]  = channel;
        line_optional[line] = optional;
        line_records[line]  = 0;
        line_end[line]      = 0.0;
        line_count++;
        for (int index = 0; index < 512; index++) begin
            @(posedge clk_pix);
            #(DRIVE_NS);
            pix_valid = 1'b1;
            pix_sol   = (index == 0);
            pix_eol   = (index == 511);
            pix_chan  = 2'(channel);
            pix_data  = pixel(index, channel);
            if (index == 0) sol_count++;
            if (index == 511) begin
                line_end[line] = $realtime;
                eol_drive_time = $realtime;
                eol_count++;
            end
        end
        @(posedge clk_pix);
        #(DRIVE_NS);
        pix_valid = 1'b0;
        pix_sol   = 1'b0;
        pix_eol   = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------
    // A record belongs to the line whose last pixel was driven LATENCY core
    // cycles (plus the pixel crossing) before it. Within that line the
    // channel, reflector and the channel's line sequence must all match.
    int          line_sequence [4];
    int          record_count = 0;
    int          owner;
    realtime     age;
    logic [7:0]  sequence_field;
    logic [1:0]  channel_field;
    logic [2:0]  reflector_field;

    initial begin
        for (int channel = 0; channel < 4; channel++) begin
            line_sequence[channel] = 0;
        end
    end

    always @(posedge clk_core) begin
        if (rec_valid) begin
            owner           = -1;
            sequence_field  = rec_data[15:8];
            channel_field   = rec_data[7:6];
            reflector_field = rec_data[5:3];
            record_count++;
            for (int line = 0; line < line_count; line++) begin
                age = $realtime - line_end[line];
                if (line_end[line] > 0.0 && age > (LATENCY - 2) * CORE_NS && age < (LATENCY + 40) * CORE_NS) begin
                    owner = line;
                end
            end
            if (owner < 0) begin
                miss($sformatf("record with no line: channel %0d sequence %0d reflector %0d",
                               channel_field, sequence_field, reflector_field));
            end else begin
                if (channel_field != 2'(line_channel[owner])
                    || reflector_field != 3'(line_records[owner])
                    || sequence_field != 8'(line_sequence[line_channel[owner]])) begin
                    miss_at(line_point[owner],
                            $sformatf("point %0d offset %0d ps: line %0d of channel %0d, sequence %0d, record %0d came out as channel %0d sequence %0d reflector %0d",
                                      line_point[owner], line_offset_ps[owner], owner, line_channel[owner],
                                      line_sequence[line_channel[owner]], line_records[owner],
                                      channel_field, sequence_field, reflector_field));
                    line_wrong[owner] = 1;
                end
                line_records[owner]++;
                // follow the block's own count after a wrong line, so that
                // one fault is reported once
                if (line_records[owner] == REFLECTORS) begin
                    if (line_wrong[owner]) begin
                        line_sequence[channel_field] = sequence_field + 1;
                    end else begin
                        line_sequence[line_channel[owner]]++;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Probes
    // ------------------------------------------------------------------------
    // The pixel FIFO's synchronized write pointer moves one core edge before
    // the input stage takes the word. Between lines the FIFO is empty, so the
    // first move after a line's first pixel marks the edge that takes it.
    wire [3:0] write_pointer_at_core = {dut.\u_pix_fifo.u_wr_gray_sync.q[3] ,
                                        dut.\u_pix_fifo.u_wr_gray_sync.q[2] ,
                                        dut.\u_pix_fifo.u_wr_gray_sync.q[1] ,
                                        dut.\u_pix_fifo.u_wr_gray_sync.q[0] };

    // Each waits for the next line's pixel, counted from the call.
    task automatic first_pixel_edge(output realtime take_time);
        int count;
        count = sol_count;
        wait (sol_count > count);
        @(write_pointer_at_core);
        take_time = core_edge_time + CORE_NS;
    endtask

    // Pixel 511 is written into the FIFO at the second pixel edge after it
    // is driven. The pointer moves of the pixels before it are over by then.
    task automatic last_pixel_edge(output realtime take_time);
        int count;
        count = eol_count;
        wait (eol_count > count);
        #(eol_drive_time + 2.0 * PIX_NS - DRIVE_NS + 0.1 - $realtime);
        @(write_pointer_at_core);
        take_time = core_edge_time + CORE_NS;
    endtask

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------
    string   case_name;
    int      offset_first_ps;
    int      offset_last_ps;
    int      offset_step_ps;
    int      gap_ns;

    // WRAP is set by the history pointers in normal running. FRAME is
    // allowed where the reset cuts a line short.
    int drop_seen = 0;
    int frame_seen = 0;

    task automatic check_counters(input int point, input int offset_ps, input bit frame_allowed);
        logic [31:0] status;
        logic [31:0] value;
        logic [1:0]  response;
        axi_read(STATUS, status, response);
        if (response != 2'b00 || status[0] || (status[1] && !frame_allowed) || status[3]) begin
            miss_at(point, $sformatf("point %0d offset %0d ps: STATUS 0x%08h response %0d", point, offset_ps, status, response));
        end
        axi_read(DROP_COUNT, value, response);
        if (response != 2'b00 || value != 32'(drop_seen)) begin
            miss_at(point, $sformatf("point %0d offset %0d ps: DROP_COUNT %0d", point, offset_ps, value));
            drop_seen = value;
        end
        axi_read(FRAME_COUNT, value, response);
        if (response != 2'b00 || (value != 32'(frame_seen) && !frame_allowed)) begin
            miss_at(point, $sformatf("point %0d offset %0d ps: FRAME_COUNT %0d", point, offset_ps, value));
        end
        frame_seen = value;
        if (status[3:0] != 4'd0) begin
            write_checked(STATUS, 32'h0000_000F);
        end
    endtask

    // rst_axi_n falls at an offset from the core edge that takes the line's
    // first pixel, held for its minimum length of 8 clk_axi cycles.
    task automatic axi_reset_point(input int point, input int offset_ps, input int channel);
        realtime take_time;
        fork
            send_line(channel, 1, point, offset_ps);
            begin
                first_pixel_edge(take_time);
                wait_until(take_time + offset_ps / 1000.0, point);
                rst_axi_n = 1'b0;
                #(8 * 2 * CORE_NS);
                rst_axi_n = 1'b1;
                drop_seen  = 0;
                frame_seen = 0;
                repeat (4) @(posedge clk_axi);
                configure();
            end
        join
        #(gap_ns * 1.0);
        check_counters(point, offset_ps, 0);
    endtask

    // rst_pix_n falls at an offset from the core edge that takes the line's
    // pixel 511, held for its minimum length of 4 clk_pix cycles. A drop of
    // the next line shows at that line's first pixel, so the counters of
    // point n are read early in the line of point n + 1.
    int previous_point = -1;
    int previous_offset_ps = 0;

    // rst_axi_n falls at an offset from the core edge at which a table
    // commit writes the macro. The word read back after the release must
    // hold its old or its new value.
    localparam int TABLE_CHANNEL = 2;

    wire table_write_enable = dut.\g_cal[2].u_cal.u_sram.wen ;

    function automatic logic [15:0] table_address(input int word, input bit high);
        return 16'(16'h4000 + 16'h1000 * TABLE_CHANNEL + 8 * word + (high ? 4 : 0));
    endfunction

    // rst_core_n falls at an offset from the clk_axi edge at which a read of
    // HIST_PTR[0] registers its data, one edge after the AR handshake. The
    // read must answer SLVERR with 0, or OKAY with the old value or 0.
    localparam logic [15:0] HIST_POINTER = 16'h0040;

    task automatic core_reset_point(input int point, input int offset_ps);
        logic [31:0] old_value;
        logic [31:0] value;
        logic [1:0]  response;

        for (int line = 0; line < 3; line++) begin
            send_line(0, 0, point, offset_ps);
            #(gap_ns * 1.0);
        end
        #((LATENCY + 40) * CORE_NS);
        axi_read(HIST_POINTER, old_value, response);
        if (response != 2'b00 || $countones(old_value) < 2) begin
            miss_at(point, $sformatf("point %0d offset %0d ps: HIST_PTR[0] before the reset 0x%08h response %0d",
                                     point, offset_ps, old_value, response));
        end
        fork
            axi_read(HIST_POINTER, value, response);
            begin
                @(read_taken);
                wait_until(read_taken_time + 2.0 * CORE_NS + offset_ps / 1000.0, point);
                rst_core_n = 1'b0;
                #(4 * PIX_NS);
                rst_core_n = 1'b1;
                for (int channel = 0; channel < 4; channel++) begin
                    line_sequence[channel] = 0;
                end
            end
        join
        if (!((response == 2'b10 && value == 32'd0)
              || (response == 2'b00 && (value == old_value || value == 32'd0)))) begin
            miss_at(point, $sformatf("point %0d offset %0d ps: HIST_PTR[0] read answered %0d with 0x%08h, old 0x%08h",
                                     point, offset_ps, response, value, old_value));
        end
        #(gap_ns * 1.0);
    endtask

    int table_old = 0;
    int table_new = 0;

    task automatic table_reset_point(input int point, input int offset_ps);
        int          word;
        logic [63:0] old_value;
        logic [63:0] new_value;
        logic [63:0] value;
        logic [31:0] half;
        logic [1:0]  response;
        realtime     take_time;

        word      = point % 512;
        old_value = {32'h5A5A_0000 | 32'(point), 32'hC3C3_0000 | 32'(word)};
        new_value = ~old_value;
        write_checked(table_address(word, 0), old_value[31:0]);
        write_checked(table_address(word, 1), old_value[63:32]);
        write_checked(table_address(word, 0), new_value[31:0]);
        fork
            axi_write(table_address(word, 1), new_value[63:32], response);
            begin
                @(posedge table_write_enable);
                take_time = core_edge_time + CORE_NS;
                wait_until(take_time + offset_ps / 1000.0, point);
                rst_axi_n = 1'b0;
                axi_abort = 1;
                #(8 * 2 * CORE_NS);
                rst_axi_n = 1'b1;
                repeat (4) @(posedge clk_axi);
            end
        join
        axi_abort = 0;
        axi_read(table_address(word, 0), half, response);
        value[31:0] = half;
        if (response != 2'b00) begin
            miss_at(point, $sformatf("point %0d offset %0d ps: low half read answered %0d", point, offset_ps, response));
        end
        axi_read(table_address(word, 1), half, response);
        value[63:32] = half;
        if (response != 2'b00) begin
            miss_at(point, $sformatf("point %0d offset %0d ps: high half read answered %0d", point, offset_ps, response));
        end
        if (value === old_value) table_old++;
        if (value === new_value) table_new++;
        if (value !== old_value && value !== new_value) begin
            miss_at(point, $sformatf("point %0d offset %0d ps: table word %0d reads 0x%016h, old 0x%016h, new 0x%016h",
                                     point, offset_ps, word, value, old_value, new_value));
        end
    endtask

    task automatic pixel_reset_point(input int point, input int offset_ps, input int channel);
        realtime take_time;
        fork
            send_line(channel, 1, point, offset_ps);
            begin
                last_pixel_edge(take_time);
                wait_until(take_time + offset_ps / 1000.0, point);
                rst_pix_n = 1'b0;
                #(4 * PIX_NS);
                rst_pix_n = 1'b1;
            end
            begin
                first_pixel_edge(take_time);
                #(1000.0);
                if (previous_point >= 0) begin
                    check_counters(previous_point, previous_offset_ps, 1);
                end
            end
        join
        previous_point     = point;
        previous_offset_ps = offset_ps;
        #(gap_ns * 1.0);
    endtask

    initial begin
        logic [31:0] value;
        logic [1:0]  response;
        int          point;
        bit          with_lines;

        if (!$value$plusargs("case=%s", case_name)) case_name = "axi_first_pixel";
        if (!$value$plusargs("first_ps=%d", offset_first_ps)) offset_first_ps = -1500;
        if (!$value$plusargs("last_ps=%d", offset_last_ps)) offset_last_ps = 1500;
        if (!$value$plusargs("step_ps=%d", offset_step_ps)) offset_step_ps = 20;
        if (!$value$plusargs("gap_ns=%d", gap_ns)) gap_ns = 1500;

        // Start from reset
        repeat (20) @(posedge clk_pix);
        rst_core_n = 1'b1;
        rst_pix_n  = 1'b1;
        rst_axi_n  = 1'b1;
        repeat (10) @(posedge clk_pix);
        axi_read(PARAMS, value, response);
        if (value[11:8] != 4'(REFLECTORS)) begin
            miss($sformatf("PARAMS 0x%08h", value));
        end
        configure();

        // Two lines, one of each channel, before a sweep with lines
        with_lines = (case_name == "axi_first_pixel" || case_name == "pix_last_pixel");
        if (with_lines) begin
            send_line(0, 0);
            #(gap_ns * 1.0);
            send_line(1, 0);
            #(gap_ns * 1.0);
        end

        // One line per point, channels alternating, so that a line taken
        // under the previous line's channel is seen in its records
        point = 0;
        for (int offset = offset_first_ps; offset <= offset_last_ps; offset += offset_step_ps) begin
            $display("point %0d offset %0d ps at %0t", point, offset, $realtime);
            $fflush();
            if (case_name == "axi_first_pixel") begin
                axi_reset_point(point, offset, point % 2);
            end else if (case_name == "pix_last_pixel") begin
                pixel_reset_point(point, offset, point % 2);
            end else if (case_name == "axi_table_commit") begin
                table_reset_point(point, offset);
            end else if (case_name == "core_pointer_read") begin
                core_reset_point(point, offset);
            end else begin
                miss($sformatf("unknown case %s", case_name));
                break;
            end
            point++;
        end

        // Let every record out
        if (with_lines) begin
            send_line(point % 2, 0);
            #(gap_ns * 1.0);
            if (previous_point >= 0) begin
                check_counters(previous_point, previous_offset_ps, 1);
            end
            send_line((point + 1) % 2, 0);
            #((LATENCY + 100) * CORE_NS);
        end

        for (int line = 0; line < line_count; line++) begin
            if (line_records[line] != 0 && line_records[line] != REFLECTORS) begin
                miss_at(line_point[line], $sformatf("point %0d offset %0d ps: line %0d of channel %0d gave %0d records",
                                                    line_point[line], line_offset_ps[line], line, line_channel[line],
                                                    line_records[line]));
            end else if (line_records[line] == 0 && !line_optional[line]) begin
                miss_at(line_point[line], $sformatf("line %0d of channel %0d gave no records", line, line_channel[line]));
            end
        end

        if (case_name == "axi_table_commit") begin
            $display("table words read back: %0d old, %0d new", table_old, table_new);
        end
        $display("RDC SIM %s: %0d points from %0d to %0d ps, %0d lines, %0d records",
                 case_name, point, offset_first_ps, offset_last_ps, line_count, record_count);
        if (misses == 0) begin
            $display("RDC SIM PASS");
        end else begin
            $display("RDC SIM FAIL %0d misses", misses);
        end
        $finish;
    end

endmodule
