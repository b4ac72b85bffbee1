// ============================================================================
// history.sv : per-channel history of U and P
// ============================================================================
module history #(
    parameter int TRACK_ENTRIES = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axi_rst_n,       // register port reset, from clk_axi (timed with clk_core)
    input  logic         scan_mode,
    // writes from the tracker
    input  logic         hw_en,
    input  logic [1:0]   hw_chan,
    input  logic [2:0]   hw_refl,
    input  logic         hw_present,
    input  logic [31:0]  hw_unwrap,
    input  logic [31:0]  hw_position,
    // channel pointers, channel c at [7c +: 7]
    output logic [27:0]  hist_ptr,
    // AXI read, four-phase handshake from clk_axi, tracker writes first
    input  logic         ax_req,
    input  logic         ax_sel,          // 0: U, 1: P
    input  logic [8:0]   ax_addr,
    output logic         ax_ack,
    output logic [31:0]  ax_rdata,        // held while ax_ack is high
    // event, high for exactly two core cycles
    output logic         evt_wrap
);

    localparam int R = TRACK_ENTRIES / 4;
    localparam logic [7:0] LAST_GROUP = 8'(128 - R);
    localparam logic [31:0] ABSENT_WORD = 32'h8000_0000;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------
    logic       gclk;
    logic       gate_enable;
    logic       write_valid;
    logic       wrap_first;
    logic [1:0] read_stage;

    assign gate_enable = hw_en | write_valid | wrap_first | evt_wrap | (|read_stage) | (ax_req ^ ax_ack);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_mode),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Channel pointers
    // ------------------------------------------------------------------------
    logic [6:0] pointer [4];
    logic [6:0] line_pointer;
    logic [7:0] next_pointer;
    logic       line_done;
    logic       wrap_now;

    assign line_pointer = pointer[hw_chan];
    assign next_pointer = {1'b0, line_pointer} + 8'(R);
    assign line_done = hw_en & (hw_refl == 3'(R - 1));

    // A group never straddles the end of the area.
    assign wrap_now = line_done & (next_pointer > LAST_GROUP);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 4; c++) begin
                pointer[c] <= '0;
            end
        end else if (line_done) begin
            pointer[hw_chan] <= wrap_now ? 7'd0 : next_pointer[6:0];
        end
    end

    for (genvar c = 0; c < 4; c++) begin : g_pointer
        assign hist_ptr[7*c +: 7] = pointer[c];
    end

    // two-cycle event for the clk_axi side
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            wrap_first <= 1'b0;
            evt_wrap   <= 1'b0;
        end else begin
            wrap_first <= wrap_now;
            evt_wrap   <= wrap_now | wrap_first;
        end
    end

    // ------------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------------
    logic [8:0]  write_address;
    logic [31:0] write_unwrap;
    logic [31:0] write_position;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= hw_en;
        end
    end

    always_ff @(posedge gclk) begin
        if (hw_en) begin
            write_address  <= {hw_chan, line_pointer + 7'(hw_refl)};
            write_unwrap   <= hw_present ? hw_unwrap : ABSENT_WORD;
            write_position <= hw_present ? hw_position : ABSENT_WORD;
        end
    end

    // ------------------------------------------------------------------------
    // AXI read
    // ------------------------------------------------------------------------
    // Tracker writes take the macros first, so a read waits for the end of
    // the burst, at most R cycles. The register port's reset clears only this
    // handshake.
    logic        read_rst_n;
    logic        read_issue;
    logic        read_select;
    logic [31:0] unwrap_dout;
    logic [31:0] position_dout;

    assign read_rst_n = rst_n & axi_rst_n;
    assign read_issue = ax_req & ~ax_ack & ~(|read_stage) & ~write_valid;

    always_ff @(posedge gclk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_stage  <= '0;
            read_select <= 1'b0;
            ax_ack      <= 1'b0;
        end else begin
            read_stage <= {read_stage[0], read_issue};
            if (read_issue) begin
                read_select <= ax_sel;
            end
            if (read_stage[1]) begin
                ax_ack <= 1'b1;
            end else if (!ax_req) begin
                ax_ack <= 1'b0;
            end
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            ax_rdata <= '0;
        end else if (read_stage[1]) begin
            ax_rdata <= read_select ? position_dout : unwrap_dout;
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------
    logic [8:0] macro_address;
    logic       unwrap_read;
    logic       position_read;

    assign macro_address = write_valid ? write_address : ax_addr;
    assign unwrap_read = read_issue & ~ax_sel;
    assign position_read = read_issue & ax_sel;

    sram_1p_512x32 u_hist_0 (
        .clk         (clk),
        .capture_clk (gclk),
        .men         (write_valid | unwrap_read),
        .wen         (write_valid),
        .ren         (unwrap_read),
        .addr        (macro_address),
        .din         (write_unwrap),
        .dout        (unwrap_dout)
    );

    sram_1p_512x32 u_hist_1 (
        .clk         (clk),
        .capture_clk (gclk),
        .men         (write_valid | position_read),
        .wen         (write_valid),
        .ren         (position_read),
        .addr        (macro_address),
        .din         (write_position),
        .dout        (position_dout)
    );

endmodule
