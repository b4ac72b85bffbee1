// ============================================================================
// reset_sync.sv : reset synchronizers
// ============================================================================
// reset_sync: the reset pin is sampled like any other foreign signal, so the
// domain's reset both falls and rises at one of its own clock edges, STAGES
// edges after the pin. Every register that the output clears, and every
// register of a timed clock that reads them, then sees the clear at a clock
// edge (reset-domain crossings: interface specification, section 10.1).
module reset_sync #(
    parameter int STAGES = 2            // 2 or 3
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;
    logic last;

    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    if (STAGES == 3) begin : g_three
        logic stage3;
        always_ff @(posedge clk) begin
            stage3 <= stage2;
        end
        assign last = stage3;
    end else begin : g_two
        assign last = stage2;
    end

    // The pin drives the reset directly in scan mode, so that shifting
    // through the synchronizer never resets the domain.
    assign rst_out_n = scan_mode ? rst_in_n : last;

endmodule

// reset_sync_port: the register port's reset. port_rst_n falls with the pin,
// without a clock, and clears only the registers of the port's handshake
// outputs. rst_out_n, which clears the port's own registers, is one register
// behind it: it falls at the first clock edge after the pin and rises one
// edge after port_rst_n.
module reset_sync_port (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic port_rst_n,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;
    logic run;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    always_ff @(posedge clk) begin
        run <= stage2;
    end

    assign port_rst_n = scan_mode ? rst_in_n : stage2;
    assign rst_out_n  = scan_mode ? rst_in_n : run;

endmodule
