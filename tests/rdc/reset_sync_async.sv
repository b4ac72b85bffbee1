// ============================================================================
// reset_sync_async.sv : broken synchronizers for the crossing check
// ============================================================================
// Both modules clear their outputs as soon as the pin falls, as the
// synchronizers before the reset-domain crossing mend did, so the check
// must fail on a design built with them.
module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule

module reset_sync_port (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic port_rst_n,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign port_rst_n = scan_mode ? rst_in_n : stage2;
    assign rst_out_n  = port_rst_n;

endmodule
