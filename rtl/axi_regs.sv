// ============================================================================
// axi_regs.sv : AXI4-Lite slave, registers and interrupt
// ============================================================================
module axi_regs #(
    parameter int TRACK_ENTRIES = 16
) (
    input  logic                         clk,             // clk_axi
    input  logic                         rst_n,           // rst_axi_n synchronized, clears at a clock edge
    input  logic                         port_rst_n,      // low with rst_axi_n at once, clears the handshake outputs
    input  logic                         core_ready,      // core out of reset, synchronized into clk_axi
    // AXI4-Lite
    input  logic [15:0]                  s_axi_awaddr,
    input  logic                         s_axi_awvalid,
    output logic                         s_axi_awready,
    input  logic [31:0]                  s_axi_wdata,
    input  logic [3:0]                   s_axi_wstrb,
    input  logic                         s_axi_wvalid,
    output logic                         s_axi_wready,
    output logic [1:0]                   s_axi_bresp,
    output logic                         s_axi_bvalid,
    input  logic                         s_axi_bready,
    input  logic [15:0]                  s_axi_araddr,
    input  logic                         s_axi_arvalid,
    output logic                         s_axi_arready,
    output logic [31:0]                  s_axi_rdata,
    output logic [1:0]                   s_axi_rresp,
    output logic                         s_axi_rvalid,
    input  logic                         s_axi_rready,
    output logic                         irq,
    // configuration to the core (synchronous, read directly by clk_core logic)
    output logic                         cfg_enable,
    output logic [4*16-1:0]              cfg_scale,
    output logic [4*16-1:0]              cfg_threshold,
    output logic [3:0]                   cfg_direction,
    output logic [TRACK_ENTRIES*18-1:0]  cfg_window,
    // events from the core, each high for exactly two core cycles
    input  logic                         evt_drop,
    input  logic                         evt_frame,
    input  logic                         evt_wrap,
    input  logic                         evt_late,
    // core registers, read directly
    input  logic [TRACK_ENTRIES*17-1:0]  entry_status,
    input  logic [27:0]                  hist_ptr,
    // calibration tables, four-phase handshake per channel
    output logic [3:0]                   cal_req,
    output logic                         cal_write,
    output logic [9:0]                   cal_addr,
    output logic [63:0]                  cal_wdata,
    input  logic [3:0]                   cal_ack,
    input  logic [4*32-1:0]              cal_rdata,       // channel c at [32c +: 32]
    // history, four-phase handshake
    output logic                         hist_req,
    output logic                         hist_sel,
    output logic [8:0]                   hist_addr,
    input  logic                         hist_ack,
    input  logic [31:0]                  hist_rdata
);

    localparam int          REFLECTORS = TRACK_ENTRIES / 4;
    localparam logic [31:0] ID_VALUE   = 32'h5255_0001;
    localparam logic [1:0]  OKAY       = 2'b00;
    localparam logic [1:0]  SLVERR     = 2'b10;

    // ------------------------------------------------------------------------
    // Handshake registers
    // ------------------------------------------------------------------------
    // The slave's logic reads its own copy of each handshake register, which
    // rst_n clears at a clock edge. The port is driven by a second copy that
    // port_rst_n clears as soon as rst_axi_n falls (interface specification,
    // section 10.2). The port copy loads 0 until rst_n has risen, so both
    // copies leave reset at the same edge and hold the same value after it.
    logic aw_ready;
    logic w_ready;
    logic b_valid;
    logic ar_ready;
    logic r_valid;
    logic irq_q;
    logic aw_ready_next;
    logic w_ready_next;
    logic b_valid_next;
    logic ar_ready_next;
    logic r_valid_next;
    logic irq_next;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    // Decoding works on the word address (byte address bits [15:2]).
    typedef enum logic [4:0] {
        LOC_NONE,
        LOC_ID,
        LOC_CTRL,
        LOC_STATUS,
        LOC_IRQ_ENABLE,
        LOC_DROP_COUNT,
        LOC_FRAME_COUNT,
        LOC_PARAMS,
        LOC_CAL_HOLD,
        LOC_HIST_PTR,
        LOC_SCALE,
        LOC_THRESHOLD,
        LOC_DIRECTION,
        LOC_WINDOW,
        LOC_ENTRY,
        LOC_CAL_LOW,
        LOC_CAL_HIGH,
        LOC_HIST
    } location_t;

    function automatic location_t decode(input logic [13:0] word);
        location_t location;
        location = LOC_NONE;
        if (word[13:12] == 2'b01) begin
            if (word[0]) begin
                location = LOC_CAL_HIGH;
            end else begin
                location = LOC_CAL_LOW;
            end
        end else if (word[13:12] == 2'b10 && word[10:9] == 2'b00) begin
            location = LOC_HIST;
        end else if (word[13:5] == 9'd8) begin
            if (32'(word[4:0]) < TRACK_ENTRIES) begin
                location = LOC_ENTRY;
            end
        end else if (word[13:6] == 8'd1) begin
            if (word[3]) begin
                if (32'(word[2:0]) < REFLECTORS) begin
                    location = LOC_WINDOW;
                end
            end else begin
                case (word[2:0])
                    3'd0:    location = LOC_SCALE;
                    3'd1:    location = LOC_THRESHOLD;
                    3'd2:    location = LOC_DIRECTION;
                    default: location = LOC_NONE;
                endcase
            end
        end else if (word[13:2] == 12'd4) begin
            location = LOC_HIST_PTR;
        end else begin
            case (word)
                14'd0:   location = LOC_ID;
                14'd1:   location = LOC_CTRL;
                14'd2:   location = LOC_STATUS;
                14'd3:   location = LOC_IRQ_ENABLE;
                14'd4:   location = LOC_DROP_COUNT;
                14'd5:   location = LOC_FRAME_COUNT;
                14'd6:   location = LOC_PARAMS;
                14'd8:   location = LOC_CAL_HOLD;
                default: location = LOC_NONE;
            endcase
        end
        return location;
    endfunction

    function automatic logic is_core(input location_t location);
        return (location == LOC_HIST_PTR) || (location == LOC_ENTRY) || (location == LOC_CAL_LOW)
            || (location == LOC_CAL_HIGH) || (location == LOC_HIST);
    endfunction

    function automatic logic is_writable(input location_t location);
        return (location == LOC_CTRL) || (location == LOC_STATUS) || (location == LOC_IRQ_ENABLE)
            || (location == LOC_CAL_HOLD) || (location == LOC_SCALE) || (location == LOC_THRESHOLD)
            || (location == LOC_DIRECTION) || (location == LOC_WINDOW) || (location == LOC_CAL_LOW)
            || (location == LOC_CAL_HIGH);
    endfunction

    // calibration and history access
    logic        core_idle;
    logic        core_done;
    logic        core_error;
    logic [31:0] core_rdata;
    logic        core_start;
    logic        core_owner_write;
    logic        core_write;
    logic [2:0]  core_target;
    logic [9:0]  core_addr;

    // ------------------------------------------------------------------------
    // Write address, data and response
    // ------------------------------------------------------------------------
    typedef enum logic [1:0] {
        WRITE_IDLE,
        WRITE_CORE,
        WRITE_RESPONSE
    } write_state_t;

    write_state_t write_state;
    logic         aw_held;
    logic         w_held;
    logic         aw_held_next;
    logic         w_held_next;
    logic [13:0]  write_word;
    logic [31:0]  write_data;
    logic [3:0]   write_strobe;
    logic         aw_take;
    logic         w_take;
    logic         b_done;
    location_t    write_location;
    logic         write_execute;
    logic         write_error;
    logic         write_register;
    logic         write_commit;
    logic         write_core_done;

    assign aw_take = aw_ready & s_axi_awvalid;
    assign w_take  = w_ready & s_axi_wvalid;
    assign b_done  = b_valid & s_axi_bready;

    assign aw_held_next = (aw_held | aw_take) & !b_done;
    assign w_held_next  = (w_held | w_take) & !b_done;

    // address and data in either order, one write at a time
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_held       <= 1'b0;
            w_held        <= 1'b0;
            write_word    <= '0;
            write_data    <= '0;
            write_strobe  <= '0;
        end else begin
            if (aw_take) begin
                write_word <= s_axi_awaddr[15:2];
            end
            if (w_take) begin
                write_data   <= s_axi_wdata;
                write_strobe <= s_axi_wstrb;
            end

            aw_held       <= aw_held_next;
            w_held        <= w_held_next;
        end
    end

    assign write_location = decode(write_word);
    assign write_execute  = (write_state == WRITE_IDLE) & aw_held & w_held;
    assign write_error    = (write_location == LOC_NONE)
                          | !is_writable(write_location)
                          | (write_strobe != 4'b1111)
                          | (is_core(write_location) & !core_ready);
    assign write_register = write_execute & !write_error & (write_location != LOC_CAL_HIGH);
    assign write_commit   = write_execute & !write_error & (write_location == LOC_CAL_HIGH);

    // response
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_state  <= WRITE_IDLE;
            s_axi_bresp  <= OKAY;
        end else begin
            case (write_state)
                WRITE_IDLE: begin
                    if (write_commit) begin
                        write_state <= WRITE_CORE;
                    end else if (write_execute) begin
                        s_axi_bresp  <= write_error ? SLVERR : OKAY;
                        write_state  <= WRITE_RESPONSE;
                    end
                end

                WRITE_CORE: begin
                    if (write_core_done) begin
                        s_axi_bresp  <= core_error ? SLVERR : OKAY;
                        write_state  <= WRITE_RESPONSE;
                    end
                end

                WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        write_state  <= WRITE_IDLE;
                    end
                end

                default: begin
                    write_state <= WRITE_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------
    typedef enum logic [1:0] {
        READ_IDLE,
        READ_EXECUTE,
        READ_CORE,
        READ_RESPONSE
    } read_state_t;

    read_state_t  read_state;
    logic [13:0]  read_word;
    location_t    read_location;
    logic         read_error;
    logic [31:0]  read_value;
    logic         read_core_done;

    logic         read_core_location;

    assign read_location      = decode(read_word);
    assign read_error         = (read_location == LOC_NONE) | (is_core(read_location) & !core_ready);
    assign read_core_location = (read_location == LOC_CAL_LOW) || (read_location == LOC_CAL_HIGH)
                              || (read_location == LOC_HIST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_state  <= READ_IDLE;
            read_word   <= '0;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= '0;
        end else begin
            case (read_state)
                READ_IDLE: begin
                    if (ar_ready && s_axi_arvalid) begin
                        read_word  <= s_axi_araddr[15:2];
                        read_state <= READ_EXECUTE;
                    end
                end

                READ_EXECUTE: begin
                    if (read_error) begin
                        s_axi_rdata <= '0;
                        s_axi_rresp <= SLVERR;
                        read_state  <= READ_RESPONSE;
                    end else if (read_core_location) begin
                        read_state <= READ_CORE;
                    end else begin
                        s_axi_rdata <= read_value;
                        s_axi_rresp <= OKAY;
                        read_state  <= READ_RESPONSE;
                    end
                end

                READ_CORE: begin
                    if (read_core_done) begin
                        s_axi_rdata <= core_error ? '0 : core_rdata;
                        s_axi_rresp <= core_error ? SLVERR : OKAY;
                        read_state  <= READ_RESPONSE;
                    end
                end

                READ_RESPONSE: begin
                    if (s_axi_rready) begin
                        read_state <= READ_IDLE;
                    end
                end

                default: begin
                    read_state <= READ_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    logic [1:0]  write_channel;
    logic [2:0]  write_reflector;
    logic [31:0] cal_hold;
    logic [3:0]  irq_enable;

    assign write_channel   = write_word[5:4];
    assign write_reflector = write_word[2:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable    <= 1'b0;
            cfg_scale     <= '0;
            cfg_threshold <= '0;
            cfg_direction <= '0;
            cfg_window    <= '0;
            cal_hold      <= '0;
        end else if (write_register) begin
            case (write_location)
                LOC_CTRL:     cfg_enable <= write_data[0];
                LOC_CAL_HOLD: cal_hold   <= write_data;
                LOC_CAL_LOW:  cal_hold   <= write_data;
                default:      ;
            endcase

            for (int c = 0; c < 4; c++) begin
                if (write_channel == 2'(c)) begin
                    if (write_location == LOC_SCALE) begin
                        cfg_scale[16*c +: 16] <= write_data[15:0];
                    end
                    if (write_location == LOC_THRESHOLD) begin
                        cfg_threshold[16*c +: 16] <= write_data[15:0];
                    end
                    if (write_location == LOC_DIRECTION) begin
                        cfg_direction[c] <= write_data[0];
                    end
                    for (int r = 0; r < REFLECTORS; r++) begin
                        if (write_location == LOC_WINDOW && write_reflector == 3'(r)) begin
                            cfg_window[18*(c*REFLECTORS+r) +: 18] <= {write_data[24:16], write_data[8:0]};
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status, counters and interrupt
    // ------------------------------------------------------------------------
    // An event is high for two core cycles, so exactly one clk_axi edge sees
    // it. An event at the edge of a clearing write leaves its bit set, so that
    // no event is lost between a status read and its clear.
    logic [3:0]  status;
    logic [3:0]  status_clear;
    logic [3:0]  status_next;
    logic [3:0]  irq_enable_next;
    logic [15:0] drop_count;
    logic [15:0] frame_count;

    assign status_clear    = (write_register && write_location == LOC_STATUS) ? write_data[3:0] : 4'd0;
    assign status_next     = (status & ~status_clear) | {evt_late, evt_wrap, evt_frame, evt_drop};
    assign irq_enable_next = (write_register && write_location == LOC_IRQ_ENABLE) ? write_data[3:0]
                                                                                   : irq_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status      <= '0;
            irq_enable  <= '0;
            drop_count  <= '0;
            frame_count <= '0;
        end else begin
            status     <= status_next;
            irq_enable <= irq_enable_next;

            if (evt_drop && drop_count != 16'hFFFF) begin
                drop_count <= drop_count + 16'd1;
            end
            if (evt_frame && frame_count != 16'hFFFF) begin
                frame_count <= frame_count + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Handshake next state
    // ------------------------------------------------------------------------
    assign aw_ready_next = !aw_held_next;
    assign w_ready_next  = !w_held_next;
    assign b_valid_next  = ((write_state == WRITE_IDLE) & !write_commit & write_execute)
                         | ((write_state == WRITE_CORE) & write_core_done)
                         | (b_valid & !((write_state == WRITE_RESPONSE) & s_axi_bready));
    assign ar_ready_next = (read_state == READ_IDLE) ? !(ar_ready & s_axi_arvalid)
                         : ((read_state == READ_RESPONSE) & s_axi_rready) | ar_ready;
    assign r_valid_next  = ((read_state == READ_EXECUTE) & (read_error | !read_core_location))
                         | ((read_state == READ_CORE) & read_core_done)
                         | (r_valid & !((read_state == READ_RESPONSE) & s_axi_rready));
    assign irq_next      = |(status_next & irq_enable_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_ready <= 1'b0;
            w_ready  <= 1'b0;
            b_valid  <= 1'b0;
            ar_ready <= 1'b0;
            r_valid  <= 1'b0;
            irq_q    <= 1'b0;
        end else begin
            aw_ready <= aw_ready_next;
            w_ready  <= w_ready_next;
            b_valid  <= b_valid_next;
            ar_ready <= ar_ready_next;
            r_valid  <= r_valid_next;
            irq_q    <= irq_next;
        end
    end

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_bvalid  <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_rvalid  <= 1'b0;
            irq           <= 1'b0;
        end else begin
            s_axi_awready <= rst_n & aw_ready_next;
            s_axi_wready  <= rst_n & w_ready_next;
            s_axi_bvalid  <= rst_n & b_valid_next;
            s_axi_arready <= rst_n & ar_ready_next;
            s_axi_rvalid  <= rst_n & r_valid_next;
            irq           <= rst_n & irq_next;
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------
    logic [1:0]  read_channel;
    logic [2:0]  read_reflector;
    logic [4:0]  read_entry;

    assign read_channel   = read_word[5:4];
    assign read_reflector = read_word[2:0];
    assign read_entry     = read_word[4:0];

    always_comb begin
        read_value = '0;
        case (read_location)
            LOC_ID:          read_value = ID_VALUE;
            LOC_CTRL:        read_value = {31'd0, cfg_enable};
            LOC_STATUS:      read_value = {23'd0, core_ready, 4'd0, status};
            LOC_IRQ_ENABLE:  read_value = {28'd0, irq_enable};
            LOC_DROP_COUNT:  read_value = {16'd0, drop_count};
            LOC_FRAME_COUNT: read_value = {16'd0, frame_count};
            LOC_PARAMS:      read_value = {20'd0, 4'(REFLECTORS), 2'd0, 6'(TRACK_ENTRIES)};
            LOC_CAL_HOLD:    read_value = cal_hold;
            default:         read_value = '0;
        endcase

        for (int c = 0; c < 4; c++) begin
            if (read_channel == 2'(c)) begin
                if (read_location == LOC_SCALE) begin
                    read_value = {16'd0, cfg_scale[16*c +: 16]};
                end
                if (read_location == LOC_THRESHOLD) begin
                    read_value = {16'd0, cfg_threshold[16*c +: 16]};
                end
                if (read_location == LOC_DIRECTION) begin
                    read_value = {31'd0, cfg_direction[c]};
                end
                for (int r = 0; r < REFLECTORS; r++) begin
                    if (read_location == LOC_WINDOW && read_reflector == 3'(r)) begin
                        read_value = {7'd0, cfg_window[18*(c*REFLECTORS+r)+9 +: 9],
                                      7'd0, cfg_window[18*(c*REFLECTORS+r) +: 9]};
                    end
                end
            end
            if (read_location == LOC_HIST_PTR && read_word[1:0] == 2'(c)) begin
                read_value = {25'd0, hist_ptr[7*c +: 7]};
            end
        end

        for (int e = 0; e < TRACK_ENTRIES; e++) begin
            if (read_location == LOC_ENTRY && read_entry == 5'(e)) begin
                read_value = {entry_status[17*e+16], 15'd0, entry_status[17*e +: 16]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Calibration and history access
    // ------------------------------------------------------------------------
    // A write waiting in the same cycle as a read goes first. Each side holds
    // at most one access, so neither can be starved.

    assign core_start = core_idle & ((write_state == WRITE_CORE) | (read_state == READ_CORE));
    assign core_write = (write_state == WRITE_CORE);

    always_comb begin
        if (core_write) begin
            core_target = {1'b0, write_word[11:10]};
            core_addr   = write_word[9:0];
        end else if (read_location == LOC_HIST) begin
            core_target = 3'd4;
            core_addr   = {read_word[11], read_word[8:0]};
        end else begin
            core_target = {1'b0, read_word[11:10]};
            core_addr   = read_word[9:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_owner_write <= 1'b0;
        end else if (core_start) begin
            core_owner_write <= core_write;
        end
    end

    assign write_core_done   = core_done & core_owner_write;
    assign read_core_done    = core_done & !core_owner_write;

    axi_core_access u_core_access (
        .clk        (clk),
        .rst_n      (rst_n),
        .core_ready (core_ready),
        .start      (core_start),
        .target     (core_target),
        .write      (core_write),
        .addr       (core_addr),
        .idle       (core_idle),
        .done       (core_done),
        .error      (core_error),
        .rdata      (core_rdata),
        .cal_req    (cal_req),
        .cal_write  (cal_write),
        .cal_addr   (cal_addr),
        .cal_ack    (cal_ack),
        .cal_rdata  (cal_rdata),
        .hist_req   (hist_req),
        .hist_sel   (hist_sel),
        .hist_addr  (hist_addr),
        .hist_ack   (hist_ack),
        .hist_rdata (hist_rdata)
    );

    // The committed word is taken straight from the data and hold registers,
    // which stay unchanged until the write response.
    assign cal_wdata = {write_data, cal_hold};

endmodule
