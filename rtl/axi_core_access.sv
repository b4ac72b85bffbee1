// ============================================================================
// axi_core_access.sv : four-phase handshake to calibration and history
// ============================================================================
module axi_core_access (
    input  logic              clk,             // clk_axi
    input  logic              rst_n,
    input  logic              core_ready,
    // one access at a time, taken while idle
    input  logic              start,
    input  logic [2:0]        target,          // 0 to 3: calibration channel, 4: history
    input  logic              write,
    input  logic [9:0]        addr,            // {word, half} or {select, history word}
    output logic              idle,
    output logic              done,            // last cycle of the access
    output logic              error,           // with done: ended by the core reset
    output logic [31:0]       rdata,           // read data, valid with done
    // core side
    output logic [3:0]        cal_req,
    output logic              cal_write,
    output logic [9:0]        cal_addr,
    input  logic [3:0]        cal_ack,
    input  logic [4*32-1:0]   cal_rdata,
    output logic              hist_req,
    output logic              hist_sel,
    output logic [8:0]        hist_addr,
    input  logic              hist_ack,
    input  logic [31:0]       hist_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        SETUP,
        HANDSHAKE,
        RELEASE
    } state_t;

    state_t      state;
    logic [4:0]  port;
    logic        ack;
    logic        capture;
    logic [31:0] selected;

    // ------------------------------------------------------------------------
    // Selected port
    // ------------------------------------------------------------------------
    assign ack = |(port & {hist_ack, cal_ack});

    always_comb begin
        selected = hist_rdata;
        for (int c = 0; c < 4; c++) begin
            if (port[c]) begin
                selected = cal_rdata[32*c +: 32];
            end
        end
    end

    // Read data is taken from the core once, while the acknowledge is high,
    // so that the only path from clk_core is one select into this register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else if (capture && !cal_write) begin
            rdata <= selected;
        end
    end

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------
    // An access that has not seen its acknowledge is abandoned as soon as the
    // core is in reset, because the core holds the acknowledge low until then.
    assign idle    = (state == IDLE);
    assign error   = (state != RELEASE);
    assign capture = (state == HANDSHAKE) & core_ready & ack;

    always_comb begin
        case (state)
            SETUP:     done = !core_ready;
            HANDSHAKE: done = !core_ready;
            RELEASE:   done = !ack;
            default:   done = 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Handshake sequence
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            port      <= '0;
            cal_req   <= '0;
            hist_req  <= 1'b0;
            cal_write <= 1'b0;
            cal_addr  <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        port      <= (target[2]) ? 5'b10000 : (5'b00001 << target[1:0]);
                        cal_write <= write;
                        cal_addr  <= addr;
                        state     <= SETUP;
                    end
                end

                // a request starts only from a low acknowledge
                SETUP: begin
                    if (!core_ready) begin
                        state <= IDLE;
                    end else if (!ack) begin
                        cal_req  <= port[3:0];
                        hist_req <= port[4];
                        state    <= HANDSHAKE;
                    end
                end

                HANDSHAKE: begin
                    if (!core_ready) begin
                        cal_req  <= '0;
                        hist_req <= 1'b0;
                        state    <= IDLE;
                    end else if (ack) begin
                        cal_req  <= '0;
                        hist_req <= 1'b0;
                        state    <= RELEASE;
                    end
                end

                RELEASE: begin
                    if (!ack) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // history address shares the calibration address register
    assign hist_sel  = cal_addr[9];
    assign hist_addr = cal_addr[8:0];

endmodule
