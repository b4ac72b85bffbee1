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

    // ABC maps the design as if every input arrived at once, and it then
    // moved the compares to the head of the carry chains. The kept nets
    // bound each part, so that S passes the compares and a select only.
    (* keep *) logic        order_up;
    (* keep *) logic        order_down;
    (* keep *) logic        jump;
    (* keep *) logic [15:1] all_ones;
    (* keep *) logic [15:1] all_zeros;
    logic [15:0]            toggle;

    // Compares on S against 0x1199A, -0x199A, 0x20000 and -0x10000. Each is
    // split at the limit's upper bits, so that the late upper bits of S pass
    // one OR or AND tree and the low compare uses early bits only.
    assign order_up = ~S[31] & ((|S[30:17]) | (S[16] & (S[15:0] > 16'h199A)));
    assign order_down = S[31] & (~(&S[30:16]) | (S[15:0] < 16'hE666));
    assign jump = (~S[31] & ((|S[30:18]) | (S[17] & (|S[16:0])))) | (S[31] & ~(&S[30:16]));

    // U[31:16] + 1 and - 1 as a toggle of bit k. The carry and borrow
    // chains depend on the loop register alone, so only the toggle select
    // and one XOR follow the compares.
    assign all_ones[1] = unwrap_integer[0];
    assign all_zeros[1] = ~unwrap_integer[0];
    for (genvar k = 2; k < 16; k++) begin : g_chain
        assign all_ones[k] = all_ones[k - 1] & unwrap_integer[k - 1];
        assign all_zeros[k] = all_zeros[k - 1] & ~unwrap_integer[k - 1];
    end
    assign toggle[0] = order_up | order_down;
    assign toggle[15:1] = ({15{order_up}} & all_ones) | ({15{order_down}} & all_zeros);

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
