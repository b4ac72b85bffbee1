// ============================================================================
// cal_port.sv : calibration macro with fixed-priority port
// ============================================================================
module cal_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_rst_n,       // register port reset, from clk_axi (timed with clk_core)
    input  logic        scan_mode,
    // input stage, highest priority, data two cycles after the request
    input  logic        is_req,
    input  logic [8:0]  is_addr,
    // resampler, granted in the request cycle when the input stage is idle
    input  logic        rs_req,
    input  logic [8:0]  rs_addr,
    output logic        rs_gnt,
    output logic        rs_rvalid,       // two cycles after a granted request
    // shared read data (capture register)
    output logic [63:0] rdata,
    // AXI, four-phase handshake from clk_axi: req rises, ack rises, req falls, ack falls
    input  logic        ax_req,
    input  logic        ax_write,        // commit a whole 64-bit word
    input  logic [9:0]  ax_addr,         // {word[8:0], half}
    input  logic [63:0] ax_wdata,
    output logic        ax_ack,
    output logic [31:0] ax_rdata         // the addressed half, held while ax_ack is high
);

    typedef enum logic [2:0] {
        AX_IDLE,
        AX_WAIT,
        AX_READ,
        AX_LOAD,
        AX_ACK
    } ax_state_t;

    ax_state_t   ax_state;
    logic        ax_rst_n;
    logic        ax_slot;
    logic        read_due;
    logic        rs_stage;
    logic        gate_enable;
    logic        gclk;
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [9:0]  ax_addr_local;
    logic        ax_write_local;

    // ------------------------------------------------------------------------
    // Arbitration and macro pins
    // ------------------------------------------------------------------------
    // The pins take requester registers through one priority select and no
    // other logic, so the long wires from the datapath units fit the period.
    assign rs_gnt  = rs_req & ~is_req;
    assign ax_slot = (ax_state == AX_WAIT) & ~is_req & ~rs_req;

    assign men  = is_req | rs_req | ax_slot;
    assign wen  = ax_slot & ax_write_local;
    assign ren  = men & ~wen;
    assign addr = is_req ? is_addr : (rs_req ? rs_addr : ax_addr_local[9:1]);

    sram_1p_512x64 u_sram (
        .clk         (clk),
        .capture_clk (gclk),
        .men         (men),
        .wen         (wen),
        .ren         (ren),
        .addr        (addr),
        .din         (ax_wdata),
        .dout        (rdata)
    );

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    // AXI needs the clock only while its request and acknowledge differ or an
    // access is in progress, so a held handshake leaves the gate closed.
    assign gate_enable = is_req
                       | rs_req
                       | read_due
                       | rs_rvalid
                       | (ax_req ^ ax_ack)
                       | (ax_state == AX_WAIT)
                       | (ax_state == AX_READ)
                       | (ax_state == AX_LOAD);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_mode),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_due  <= 1'b0;
            rs_stage  <= 1'b0;
            rs_rvalid <= 1'b0;
        end else begin
            read_due  <= men & ren;
            rs_stage  <= rs_gnt;
            rs_rvalid <= rs_stage;
        end
    end

    // ------------------------------------------------------------------------
    // AXI access
    // ------------------------------------------------------------------------
    // The register port's reset clears the handshake at the clk_axi edge at
    // which it clears the write data, so an access still waiting for a free
    // cycle never reaches the macro, and a commit made before that edge
    // writes the whole word.
    assign ax_rst_n = rst_n & axi_rst_n;

    always_ff @(posedge gclk or negedge ax_rst_n) begin
        if (!ax_rst_n) begin
            ax_state <= AX_IDLE;
            ax_ack   <= 1'b0;
        end else begin
            case (ax_state)
                AX_IDLE: begin
                    if (ax_req) begin
                        ax_state <= AX_WAIT;
                    end
                end
                AX_WAIT: begin
                    if (ax_slot) begin
                        if (ax_write_local) begin
                            ax_state <= AX_ACK;
                            ax_ack   <= 1'b1;
                        end else begin
                            ax_state <= AX_READ;
                        end
                    end
                end
                AX_READ: begin
                    ax_state <= AX_LOAD;
                end
                AX_LOAD: begin
                    ax_state <= AX_ACK;
                    ax_ack   <= 1'b1;
                end
                default: begin
                    if (!ax_req) begin
                        ax_state <= AX_IDLE;
                        ax_ack   <= 1'b0;
                    end
                end
            endcase
        end
    end

    // The request fields come from clk_axi at the far edge of the block. They
    // are held from before the request rises until the acknowledge falls, so
    // a local copy is taken as the request is seen, and the macro pins and the
    // half select start from it.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            ax_addr_local  <= '0;
            ax_write_local <= 1'b0;
        end else if ((ax_state == AX_IDLE) && ax_req) begin
            ax_addr_local  <= ax_addr;
            ax_write_local <= ax_write;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            ax_rdata <= '0;
        end else if (ax_state == AX_LOAD) begin
            ax_rdata <= ax_addr_local[0] ? rdata[63:32] : rdata[31:0];
        end
    end

endmodule
