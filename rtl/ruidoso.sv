// ============================================================================
// ruidoso.sv : phase-refined distance processor, block top
// ============================================================================
module ruidoso #(
    parameter int TRACK_ENTRIES = 8
) (
    // west: pixel port
    input  logic        clk_pix,
    input  logic        rst_pix_n,
    input  logic        pix_valid,
    input  logic [15:0] pix_data,
    input  logic [1:0]  pix_chan,
    input  logic        pix_sol,
    input  logic        pix_eol,
    // east: record port
    output logic        rec_valid,
    output logic [63:0] rec_data,
    // north: AXI4-Lite and interrupt
    input  logic        clk_axi,
    input  logic        rst_axi_n,
    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [15:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        irq,
    // south: core clock, reset and scan
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // Every domain samples its resets at its own clock edges (reset_sync), so
    // a clear never reaches a register of another timed domain between clock
    // edges. Each reset pin has its own synchronizer in each domain, and a
    // domain cleared by two pins takes the AND of their synchronized copies.
    // Both FIFO sides are cleared by either reset, each in its own clock; the
    // pixel side's synchronizers have three stages, so that the FIFO's read
    // side is always in reset before the write pointer returns to 0. Only
    // the register port's handshake outputs fall with rst_axi_n at once
    // (axi_regs).
    logic pix_rst_n;
    logic pix_pin_rst_n;
    logic pix_core_rst_n;
    logic core_rst_n;
    logic fifo_rd_rst_n;
    logic core_pix_rst_n;
    logic axi_port_rst_n;
    logic axi_rst_n;
    logic core_ready;

    reset_sync #(
        .STAGES (3)
    ) u_pix_rst (
        .clk       (clk_pix),
        .rst_in_n  (rst_pix_n),
        .scan_mode (scan_mode),
        .rst_out_n (pix_pin_rst_n)
    );

    reset_sync #(
        .STAGES (3)
    ) u_pix_core_rst (
        .clk       (clk_pix),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (pix_core_rst_n)
    );

    assign pix_rst_n = pix_pin_rst_n & pix_core_rst_n;

    reset_sync u_core_rst (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_fifo_rd_rst (
        .clk       (clk_core),
        .rst_in_n  (rst_pix_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_pix_rst_n)
    );

    assign fifo_rd_rst_n = core_rst_n & core_pix_rst_n;

    // The register port's registers and the core side of its calibration and
    // history accesses clear at the same clk_axi edge (clk_axi is timed with
    // clk_core), so a table commit sees its write data unchanged until the
    // access is cancelled.
    reset_sync_port u_axi_rst (
        .clk        (clk_axi),
        .rst_in_n   (rst_axi_n),
        .scan_mode  (scan_mode),
        .port_rst_n (axi_port_rst_n),
        .rst_out_n  (axi_rst_n)
    );

    reset_sync u_core_ready (
        .clk       (clk_axi),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_ready)
    );

    // ------------------------------------------------------------------------
    // Core cycle counter
    // ------------------------------------------------------------------------
    logic [11:0] now;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            now <= '0;
        end else begin
            now <= now + 12'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pixel capture and FIFO
    // ------------------------------------------------------------------------
    logic        fifo_wr_en;
    logic [19:0] fifo_wr_data;
    logic        fifo_full;
    logic        px_valid;
    logic [19:0] px_word;
    logic        px_pop;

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

    // ------------------------------------------------------------------------
    // Configuration and status
    // ------------------------------------------------------------------------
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

    // ------------------------------------------------------------------------
    // Input stage and raw buffer
    // ------------------------------------------------------------------------
    logic [3:0]      is_cal_req;
    logic [8:0]      is_cal_addr;
    logic [4*64-1:0] cal_rdata;
    logic            raw_we;
    logic            raw_wr_buf;
    logic [8:0]      raw_wr_addr;
    logic [15:0]     raw_wr_data;
    logic [1:0]      raw_busy;
    logic            line_valid;
    logic [21:0]     line_tag;
    logic            line_buf;

    input_stage u_input_stage (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .px_valid   (px_valid),
        .px_word    (px_word),
        .px_pop     (px_pop),
        .cfg_enable (cfg_enable),
        .now        (now),
        .cal_req    (is_cal_req),
        .cal_addr   (is_cal_addr),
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

    logic        raw_rd_en;
    logic        raw_rd_buf;
    logic [8:0]  raw_rd_addr;
    logic [15:0] raw_rd_data;

    raw_buffer u_raw_buffer (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_mode (scan_mode),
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
    // Calibration ports
    // ------------------------------------------------------------------------
    logic [3:0]      rs_cal_req;
    logic [8:0]      rs_cal_addr;
    logic [3:0]      rs_cal_gnt;
    logic [3:0]      rs_cal_rvalid;
    logic [3:0]      ax_cal_req;
    logic            ax_cal_write;
    logic [9:0]      ax_cal_addr;
    logic [63:0]     ax_cal_wdata;
    logic [3:0]      ax_cal_ack;
    logic [4*32-1:0] ax_cal_rdata;

    for (genvar c = 0; c < 4; c++) begin : g_cal
        cal_port u_cal (
            .clk       (clk_core),
            .rst_n     (core_rst_n),
            .axi_rst_n (axi_rst_n),
            .scan_mode (scan_mode),
            .is_req    (is_cal_req[c]),
            .is_addr   (is_cal_addr),
            .rs_req    (rs_cal_req[c]),
            .rs_addr   (rs_cal_addr),
            .rs_gnt    (rs_cal_gnt[c]),
            .rs_rvalid (rs_cal_rvalid[c]),
            .rdata     (cal_rdata[64*c +: 64]),
            .ax_req    (ax_cal_req[c]),
            .ax_write  (ax_cal_write),
            .ax_addr   (ax_cal_addr),
            .ax_wdata  (ax_cal_wdata),
            .ax_ack    (ax_cal_ack[c]),
            .ax_rdata  (ax_cal_rdata[32*c +: 32])
        );
    end

    // ------------------------------------------------------------------------
    // Resampler and FFT
    // ------------------------------------------------------------------------
    logic        ld_ready;
    logic        ld_start;
    logic [21:0] ld_tag;
    logic        ld_we;
    logic [7:0]  ld_index;
    logic [31:0] ld_data;
    logic        ld_done;

    resampler u_resampler (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_mode   (scan_mode),
        .line_valid  (line_valid),
        .line_tag    (line_tag),
        .line_buf    (line_buf),
        .raw_busy    (raw_busy),
        .cal_req     (rs_cal_req),
        .cal_addr    (rs_cal_addr),
        .cal_gnt     (rs_cal_gnt),
        .cal_rvalid  (rs_cal_rvalid),
        .cal_rdata   (cal_rdata),
        .raw_rd_en   (raw_rd_en),
        .raw_rd_buf  (raw_rd_buf),
        .raw_rd_addr (raw_rd_addr),
        .raw_rd_data (raw_rd_data),
        .ld_ready    (ld_ready),
        .ld_start    (ld_start),
        .ld_tag      (ld_tag),
        .ld_we       (ld_we),
        .ld_index    (ld_index),
        .ld_data     (ld_data),
        .ld_done     (ld_done)
    );

    logic        ro_valid;
    logic [21:0] ro_tag;
    logic [3:0]  ro_exponent;
    logic        ro_req;
    logic [8:0]  ro_bin;
    logic        ro_rvalid;
    logic [31:0] ro_rdata;
    logic        ro_release;

    fft_engine u_fft_engine (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_mode   (scan_mode),
        .ld_ready    (ld_ready),
        .ld_start    (ld_start),
        .ld_tag      (ld_tag),
        .ld_we       (ld_we),
        .ld_index    (ld_index),
        .ld_data     (ld_data),
        .ld_done     (ld_done),
        .ro_valid    (ro_valid),
        .ro_tag      (ro_tag),
        .ro_exponent (ro_exponent),
        .ro_req      (ro_req),
        .ro_bin      (ro_bin),
        .ro_rvalid   (ro_rvalid),
        .ro_rdata    (ro_rdata),
        .ro_release  (ro_release)
    );

    // ------------------------------------------------------------------------
    // Peak picker and CORDIC
    // ------------------------------------------------------------------------
    logic        pk_valid;
    logic        pk_ready;
    logic [21:0] pk_tag;
    logic [2:0]  pk_refl;
    logic        pk_last;
    logic        pk_present;
    logic [15:0] pk_mag;
    logic [31:0] pk_env;
    logic [8:0]  pk_bin;
    logic [15:0] pk_re;
    logic [15:0] pk_im;
    logic        pk_direction;

    peak_picker #(
        .TRACK_ENTRIES (TRACK_ENTRIES)
    ) u_peak_picker (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_mode     (scan_mode),
        .ro_valid      (ro_valid),
        .ro_tag        (ro_tag),
        .ro_exponent   (ro_exponent),
        .ro_req        (ro_req),
        .ro_bin        (ro_bin),
        .ro_rvalid     (ro_rvalid),
        .ro_rdata      (ro_rdata),
        .ro_release    (ro_release),
        .cfg_scale     (cfg_scale),
        .cfg_threshold (cfg_threshold),
        .cfg_direction (cfg_direction),
        .cfg_window    (cfg_window),
        .pk_valid      (pk_valid),
        .pk_ready      (pk_ready),
        .pk_tag        (pk_tag),
        .pk_refl       (pk_refl),
        .pk_last       (pk_last),
        .pk_present    (pk_present),
        .pk_mag        (pk_mag),
        .pk_env        (pk_env),
        .pk_bin        (pk_bin),
        .pk_re         (pk_re),
        .pk_im         (pk_im),
        .pk_direction  (pk_direction)
    );

    logic        tk_valid;
    logic [21:0] tk_tag;
    logic [2:0]  tk_refl;
    logic        tk_present;
    logic [15:0] tk_mag;
    logic [31:0] tk_env;
    logic [15:0] tk_phase;

    cordic #(
        .TRACK_ENTRIES (TRACK_ENTRIES)
    ) u_cordic (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_mode    (scan_mode),
        .now          (now),
        .pk_valid     (pk_valid),
        .pk_ready     (pk_ready),
        .pk_tag       (pk_tag),
        .pk_refl      (pk_refl),
        .pk_last      (pk_last),
        .pk_present   (pk_present),
        .pk_mag       (pk_mag),
        .pk_env       (pk_env),
        .pk_bin       (pk_bin),
        .pk_re        (pk_re),
        .pk_im        (pk_im),
        .pk_direction (pk_direction),
        .tk_valid     (tk_valid),
        .tk_tag       (tk_tag),
        .tk_refl      (tk_refl),
        .tk_present   (tk_present),
        .tk_mag       (tk_mag),
        .tk_env       (tk_env),
        .tk_phase     (tk_phase),
        .evt_late     (evt_late)
    );

    // ------------------------------------------------------------------------
    // Tracker and history
    // ------------------------------------------------------------------------
    logic        hw_en;
    logic [1:0]  hw_chan;
    logic [2:0]  hw_refl;
    logic        hw_present;
    logic [31:0] hw_unwrap;
    logic [31:0] hw_position;

    tracker #(
        .TRACK_ENTRIES (TRACK_ENTRIES)
    ) u_tracker (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_mode    (scan_mode),
        .tk_valid     (tk_valid),
        .tk_tag       (tk_tag),
        .tk_refl      (tk_refl),
        .tk_present   (tk_present),
        .tk_mag       (tk_mag),
        .tk_env       (tk_env),
        .tk_phase     (tk_phase),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .hw_en        (hw_en),
        .hw_chan      (hw_chan),
        .hw_refl      (hw_refl),
        .hw_present   (hw_present),
        .hw_unwrap    (hw_unwrap),
        .hw_position  (hw_position),
        .entry_status (entry_status)
    );

    logic        ax_hist_req;
    logic        ax_hist_sel;
    logic [8:0]  ax_hist_addr;
    logic        ax_hist_ack;
    logic [31:0] ax_hist_rdata;

    history #(
        .TRACK_ENTRIES (TRACK_ENTRIES)
    ) u_history (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .axi_rst_n   (axi_rst_n),
        .scan_mode   (scan_mode),
        .hw_en       (hw_en),
        .hw_chan     (hw_chan),
        .hw_refl     (hw_refl),
        .hw_present  (hw_present),
        .hw_unwrap   (hw_unwrap),
        .hw_position (hw_position),
        .hist_ptr    (hist_ptr),
        .ax_req      (ax_hist_req),
        .ax_sel      (ax_hist_sel),
        .ax_addr     (ax_hist_addr),
        .ax_ack      (ax_hist_ack),
        .ax_rdata    (ax_hist_rdata),
        .evt_wrap    (evt_wrap)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    axi_regs #(
        .TRACK_ENTRIES (TRACK_ENTRIES)
    ) u_axi_regs (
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
        .cal_req       (ax_cal_req),
        .cal_write     (ax_cal_write),
        .cal_addr      (ax_cal_addr),
        .cal_wdata     (ax_cal_wdata),
        .cal_ack       (ax_cal_ack),
        .cal_rdata     (ax_cal_rdata),
        .hist_req      (ax_hist_req),
        .hist_sel      (ax_hist_sel),
        .hist_addr     (ax_hist_addr),
        .hist_ack      (ax_hist_ack),
        .hist_rdata    (ax_hist_rdata)
    );

    // Scan chains are stitched after synthesis; the outputs stay low until then.
    assign scan_out = '0;

endmodule
