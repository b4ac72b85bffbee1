// ============================================================================
// tracker_order.sv : ECO fringe-order logic behind the tracker loop sum
// ============================================================================
module tracker_order (
    // loop sum and the integer part of U
    input  logic [31:0] S,
    input  logic [15:0] unwrap_integer,
    // loop stage controls
    input  logic        present,
    input  logic        valid,
    input  logic        direct,
    // held values of the enabled registers
    input  logic [15:0] history,
    input  logic [15:0] record,
    input  logic        record_correction,
    input  logic        write_correction,
    input  logic        record_jump,
    // integer part of P, both polarities
    output logic [15:0] position_integer,
    output logic [15:0] position_integer_n,
    output logic        correction,
    // next values of the loop, history and record registers
    output logic [15:0] predecessor_next,
    output logic [15:0] history_next,
    output logic [15:0] record_next,
    output logic        record_correction_next,
    output logic        write_correction_next,
    output logic        record_jump_next
);

    localparam logic signed [31:0] ORDER_UP   = 32'sh0001_199A;
    localparam logic signed [31:0] ORDER_DOWN = -32'sh0000_199A;
    localparam logic signed [31:0] JUMP_UP    = 32'sh0002_0000;
    localparam logic signed [31:0] JUMP_DOWN  = -32'sh0001_0000;

    logic        order_up;
    logic        order_down;
    logic        jump;
    logic [15:0] all_ones;
    logic [15:0] all_zeros;
    logic [15:0] toggle;

    // Compares on S
    assign order_up = $signed(S) > ORDER_UP;
    assign order_down = $signed(S) < ORDER_DOWN;
    assign jump = ($signed(S) > JUMP_UP) | ($signed(S) < JUMP_DOWN);

    // U[31:16] + 1 and - 1 as a toggle of bit k. The carry and borrow
    // chains depend on the loop register alone, so only the toggle select
    // and one XOR follow the compares.
    assign all_ones[0] = 1'b1;
    assign all_zeros[0] = 1'b1;
    for (genvar k = 1; k < 16; k++) begin : g_chain
        assign all_ones[k] = all_ones[k - 1] & unwrap_integer[k - 1];
        assign all_zeros[k] = all_zeros[k - 1] & ~unwrap_integer[k - 1];
    end
    assign toggle = ({16{order_up}} & all_ones) | ({16{order_down}} & all_zeros);

    assign position_integer = unwrap_integer ^ toggle;
    assign position_integer_n = ~position_integer;
    assign correction = present & (order_up | order_down);

    // Register inputs
    assign predecessor_next = direct ? 16'd0 : position_integer;
    assign history_next = valid ? position_integer : history;
    assign record_next = valid ? (present ? position_integer : 16'd0) : record;
    assign record_correction_next = valid ? correction : record_correction;
    assign write_correction_next = valid ? correction : write_correction;
    assign record_jump_next = valid ? (present & jump) : record_jump;

endmodule
